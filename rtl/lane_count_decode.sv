module lane_count_decode (
  input  logic [3:0]  view,
  input  logic [31:0] first_word,
  input  logic [31:0] second_word,
  input  logic [4:0]  pointer,
  input  logic [1:0]  held,
  input  logic        raw,
  input  logic        vertical,
  input  logic        coded,
  input  logic [3:0]  truncation,
  input  logic [3:0]  top,
  output logic        ready,
  output logic [6:0]  total,
  output logic [3:0]  planes
);

  // first set bit from bit 31 down, by a tree of pairs, which gives 31 when no bit is set
  function automatic logic [5:0] first_set(input logic [31:0] bits);
    logic [5:0][31:0]      found;
    logic [5:0][31:0][4:0] position;
    for (int g = 0; g < 32; g++) begin
      found[0][g] = bits[31 - g];
      position[0][g] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int g = 0; g < 32; g++) begin
        found[level][g] = 1'b0;
        position[level][g] = 5'd0;
        if (g < (32 >> level)) begin
          found[level][g] = found[level - 1][2 * g] || found[level - 1][2 * g + 1];
          if (found[level - 1][2 * g]) begin
            position[level][g] = position[level - 1][2 * g];
          end else begin
            position[level][g] = position[level - 1][2 * g + 1] | 5'(1 << (level - 1));
          end
        end
      end
    end
    return {found[5][0], position[5][0]};
  endfunction

  logic [31:0] from_pointer;
  logic [5:0]  first_zero;
  logic [5:0]  second_zero;
  logic [5:0]  zero_place;
  logic        terminated;
  logic [3:0]  limit;
  logic [3:0]  headroom;
  logic [3:0]  raw_value;
  logic [3:0]  raw_planes;
  logic [3:0]  margin;
  logic [5:0]  limit_edge;
  logic [5:0]  margin_edge;
  logic [5:0]  headroom_edge;
  logic [4:0]  below_base;
  logic [4:0]  above_base;
  logic [4:0]  below_sum;
  logic [4:0]  above_sum;
  logic [3:0]  capped;
  logic [3:0]  above_capped;
  logic [3:0]  unary_planes;

  // end of the code, found in the held words without shifting them to the pointer
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      from_pointer[b] = 5'(31 - b) >= pointer;
    end
  end

  assign first_zero = first_set(~first_word & from_pointer);
  assign second_zero = first_set(~second_word & ~from_pointer);

  // a run of 32 ones is taken as a code of 31, which only a corrupt stream can hold
  assign terminated = first_zero[5] || second_zero[5];
  assign zero_place = first_zero[5] ? {1'b0, first_zero[4:0]} : {1'b1, second_zero[4:0]};

  // a unary code is whole once its zero is in view or the view is full, and a raw count once four bits are held
  always_comb begin
    if (!coded) begin
      ready = 1'b1;
    end else if (raw) begin
      ready = (held >= 2'd2) || (held == 2'd1 && pointer <= 5'd28);
    end else begin
      ready = (held >= 2'd2) || (held == 2'd1 && (pointer == 5'd0 || first_zero[5]));
    end
  end

  // pointer plus the bits used: a unary code ends one past its zero
  always_comb begin
    if (!coded) begin
      total = {2'b00, pointer};
    end else if (raw) begin
      total = {2'b00, pointer} + 7'd4;
    end else if (terminated) begin
      total = {1'b0, zero_place} + 7'd1;
    end else begin
      total = {2'b01, pointer};
    end
  end

  // raw counts
  assign raw_value = view;
  assign raw_planes = (raw_value > truncation) ? raw_value - truncation : 4'd0;

  // prediction margin m = max(top, T) - T, and the room left above the predictor
  assign limit = 4'd15 - truncation;
  assign margin = (top > truncation) ? top - truncation : 4'd0;
  assign headroom = limit - margin;

  // u is the zero's place less the pointer. Each bound on u is moved onto the place, and each result is one sum
  // with the place, so that no subtraction stands in front of the mapping.
  assign limit_edge = {1'b0, pointer} + 6'(limit);
  assign margin_edge = {1'b0, pointer} + 6'({margin, 1'b0});
  assign headroom_edge = {1'b0, pointer} + 6'({headroom, 1'b1});
  assign below_base = pointer + {margin, 1'b0};
  assign above_base = {margin, 1'b1} - pointer;
  assign below_sum = below_base - zero_place[4:0];
  assign above_sum = zero_place[4:0] + above_base;

  // unary mapping as planes above T: min(u, limit), m - (u + 1)/2 for odd u <= 2m, min(m + u/2, limit) for even
  assign capped = (!terminated || zero_place > limit_edge) ? limit : zero_place[3:0] - pointer[3:0];
  assign above_capped = (zero_place >= headroom_edge) ? limit : above_sum[4:1];

  always_comb begin
    if (vertical && terminated && zero_place <= margin_edge) begin
      unary_planes = (zero_place[0] ^ pointer[0]) ? below_sum[4:1] : above_capped;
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
