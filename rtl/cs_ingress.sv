module cs_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cs_tdata,
  input  logic [7:0]  cs_tkeep,
  input  logic        cs_tvalid,
  input  logic        cs_tlast,
  output logic        cs_tready,
  output logic        ingress_valid,
  output logic [63:0] ingress_data,
  output logic [3:0]  ingress_count,
  output logic [7:0]  ingress_keep,
  output logic [7:0]  ingress_last,
  output logic        ingress_bad,
  input  logic        ingress_take,
  output logic        ingress_busy
);

  localparam int DEPTH = 4;

  // beat as stored
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic [7:0]  keep;
    logic [7:0]  last;
    logic        bad;
  } beat_t;

  beat_t      arriving;
  beat_t      beat;
  logic       beat_valid;
  beat_t [DEPTH-1:0] fifo;
  beat_t      head;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] fill;

  logic       accept;
  logic       fifo_empty;
  logic       pop;
  logic       push;
  logic [2:0] room_check;

  // kept bytes, a full beat or a run from byte 0 on the last beat
  always_comb begin
    arriving.data = cs_tdata;
    arriving.count = 4'd8;
    arriving.keep = 8'hFF;
    arriving.last = 8'h00;
    arriving.bad = 1'b0;
    if (cs_tlast) begin
      arriving.keep = cs_tkeep;
      for (int i = 0; i < 8; i++) begin
        if (cs_tkeep == 8'((2 << i) - 1)) begin
          arriving.count = 4'(i + 1);
          arriving.last = 8'(1 << i);
        end
      end
      arriving.bad = arriving.last == '0;
    end else begin
      arriving.bad = cs_tkeep != 8'hFF;
    end
    // a broken beat passes as one zero byte that carries its flags
    if (arriving.bad) begin
      arriving.data[7:0] = 8'd0;
      arriving.count = 4'd1;
      arriving.keep = 8'h01;
      arriving.last = {7'd0, cs_tlast};
    end
  end

  // input slice
  assign accept = cs_tvalid & cs_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat <= arriving;
      end
    end
  end

  // fifo with the input slice as bypass
  assign fifo_empty = fill == 3'd0;
  assign pop = ingress_take & !fifo_empty;
  assign push = beat_valid & !(fifo_empty & ingress_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        fifo[write_pointer] <= beat;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head = fifo_empty ? beat : fifo[read_pointer];
  assign ingress_valid = !fifo_empty | beat_valid;
  assign ingress_data = head.data;
  assign ingress_count = head.count;
  assign ingress_keep = head.keep;
  assign ingress_last = head.last;
  assign ingress_bad = head.bad;

  // ready ignores this cycle's pop, so that it does not wait on the parser
  assign room_check = fill + {2'b00, beat_valid} + {2'b00, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_tready <= 1'b0;
    end else begin
      cs_tready <= room_check <= 3'd3;
    end
  end

  assign ingress_busy = beat_valid | !fifo_empty;

endmodule
