module lane_count_decode (
  input  logic [31:0] view,
  input  logic        raw,
  input  logic        vertical,
  input  logic        coded,
  input  logic [3:0]  truncation,
  input  logic [3:0]  top,
  output logic [5:0]  length,
  output logic        terminated,
  output logic [3:0]  planes
);

  logic [5:0] ones;
  logic [4:0] unary;
  logic [3:0] limit;
  logic [3:0] raw_value;
  logic [3:0] raw_planes;
  logic [3:0] margin;
  logic [4:0] twice_margin;
  logic [3:0] capped;
  logic [3:0] below;
  logic [4:0] above;
  logic [3:0] above_capped;
  logic [3:0] unary_planes;

  // leading ones
  always_comb begin
    ones = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (!view[i]) begin
        ones = 6'(31 - i);
      end
    end
  end

  // a run of 32 ones is taken as a code of 31, which only a corrupt stream can hold
  assign terminated = ~&view;
  assign unary = terminated ? ones[4:0] : 5'd31;

  always_comb begin
    if (!coded) begin
      length = 6'd0;
    end else if (raw) begin
      length = 6'd4;
    end else if (terminated) begin
      length = ones + 6'd1;
    end else begin
      length = 6'd32;
    end
  end

  // raw counts
  assign raw_value = view[31:28];
  assign raw_planes = (raw_value > truncation) ? raw_value - truncation : 4'd0;

  // prediction margin m = max(top, T) - T
  assign limit = 4'd15 - truncation;
  assign margin = (top > truncation) ? top - truncation : 4'd0;
  assign twice_margin = {margin, 1'b0};

  // unary mapping as planes above T
  assign capped = (unary > {1'b0, limit}) ? limit : unary[3:0];
  assign below = margin - unary[4:1];
  assign above = {1'b0, margin} + 5'(unary[4:1]) + 5'd1;
  assign above_capped = (above > {1'b0, limit}) ? limit : above[3:0];

  always_comb begin
    if (vertical && unary <= twice_margin) begin
      unary_planes = unary[0] ? above_capped : below;
    end else begin
      unary_planes = capped;
    end
  end

  always_comb begin
    if (raw) begin
      planes = raw_planes;
    end else if (!coded) begin
      planes = vertical ? margin : 4'd0;
    end else begin
      planes = unary_planes;
    end
  end

endmodule
