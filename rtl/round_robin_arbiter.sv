module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-2:0] last_grant;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // requesters above the last one granted; this runs from a register while the requests are still on their way
  always_comb begin
    logic granted;
    granted = 1'b0;
    after_last[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      granted = granted | last_grant[i-1];
      after_last[i] = granted;
    end
  end

  assign masked = request & after_last;

  // lowest requester after the last grant, else the lowest of all
  always_comb begin
    logic masked_seen;
    logic request_seen;
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] & ~masked_seen;
      request_first[i] = request[i] & ~request_seen;
      masked_seen = masked_seen | masked[i];
      request_seen = request_seen | request[i];
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (|request) begin
      last_grant <= grant[WIDTH-2:0];
    end
  end

endmodule
