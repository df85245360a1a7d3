module lane_stream_buffer #(
  parameter int SLOTS = 3,
  parameter int VIEW = 32,
  parameter bit ARRIVING = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     push,
  input  logic [31:0]              push_data,
  input  logic                     advance,
  input  logic [6:0]               total,
  output logic [VIEW-1:0]          view,
  output logic [SLOTS-1:0][31:0]   slot,
  output logic [4:0]               pointer,
  output logic [$clog2(SLOTS+1)-1:0] words
);

  localparam int SPAN = (VIEW + 62) / 32;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  // empty slots hold ones, so a unary code never finds its end in bits that are not there
  logic [SLOTS+2:0][31:0] filled;
  logic [SLOTS-1:0][31:0] slot_next;
  logic [4:0]             pointer_next;
  logic [1:0]             pops;
  logic [32*SPAN-1:0]     joined;

  // arriving word lands behind the held words, then the array moves down by the words used up
  always_comb begin
    for (int i = 0; i < SLOTS + 3; i++) begin
      filled[i] = '1;
    end
    for (int i = 0; i < SLOTS; i++) begin
      filled[i] = slot[i];
      if (push && COUNT_WIDTH'(i) == words) begin
        filled[i] = push_data;
      end
    end
  end

  // total is the pointer plus the bits that the step uses
  assign pops = advance ? total[6:5] : 2'd0;
  assign pointer_next = advance ? total[4:0] : pointer;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_next[i] = filled[i + int'(pops)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '1;
      pointer <= '0;
      words <= '0;
    end else if (clear) begin
      slot <= '1;
      pointer <= '0;
      words <= '0;
    end else begin
      slot <= slot_next;
      pointer <= pointer_next;
      words <= words + COUNT_WIDTH'(push) - COUNT_WIDTH'(pops);
    end
  end

  // view from the bit pointer, with ARRIVING also over the word that lands in this cycle
  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      joined[32*(SPAN-i)-1 -: 32] = ARRIVING ? filled[i] : slot[i];
    end
  end

  assign view = VIEW'((joined << pointer) >> (32 * SPAN - VIEW));

endmodule
