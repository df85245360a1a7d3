module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int LENGTH_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 2 * LENGTH_LIMIT + 8;
  localparam realtime PERIOD = 40ns;
  localparam realtime RING_OFFSET = 10ns;
  localparam int REPORTED_MISMATCHES = 4;

  logic                  clk_core = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic [63:0]           cs_tdata = '0;
  logic [7:0]            cs_tkeep = '0;
  logic                  cs_tvalid = 1'b0;
  logic                  cs_tlast = 1'b0;
  logic                  cs_tready;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_ready = '0;
  logic [LANES-1:0]      lane_last;
  logic [64*LANES-1:0]   lane_data;
  logic [16*LANES-1:0]   lane_tag;
  logic                  clk_ring = 1'b0;
  logic                  rst_ring_n = 1'b1;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_out_data;
  logic                  ring_out_valid;
  logic                  scan_en = 1'b1;
  logic                  scan_mode = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

  xsfe dut (
    .clk_core,
    .rst_core_n,
    .cs_tdata,
    .cs_tkeep,
    .cs_tvalid,
    .cs_tlast,
    .cs_tready,
    .lane_valid,
    .lane_ready,
    .lane_last,
    .lane_data,
    .lane_tag,
    .clk_ring,
    .rst_ring_n,
    .ring_in_data,
    .ring_in_valid,
    .ring_out_data,
    .ring_out_valid,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  // shift clocks
  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #RING_OFFSET;
    forever #(PERIOD / 2) clk_ring = ~clk_ring;
  end

  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int unsigned state [CHAINS];
  bit          sent [CHAINS][CYCLE_LIMIT];

  // xorshift pattern, one seed a chain
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic void drive(int chain, int cycle);
    sent[chain][cycle] = next_bit(chain);
    scan_in[chain] = sent[chain][cycle];
  endfunction

  // after rising edge number cycle, the last flop holds the bit that entered length - 1 edges before
  function automatic void compare(int chain, int cycle);
    int entered;
    entered = cycle - length[chain] + 1;
    if (entered < 0 || entered >= length[chain]) return;
    compared[chain]++;
    if (scan_out[chain] !== sent[chain][entered]) begin
      mismatches[chain]++;
      if ($isunknown(scan_out[chain])) unknowns[chain]++;
      if (mismatches[chain] <= REPORTED_MISMATCHES)
        $display("chain %0d: bit %0d came out as %b after %0d edges, %b went in", chain, entered,
                 scan_out[chain], cycle + 1, sent[chain][entered]);
    end
  endfunction

  function automatic int cycles(int first, int last);
    int longest = 0;
    for (int chain = first; chain <= last; chain++)
      if (length[chain] > longest) longest = length[chain];
    return 2 * longest + 2;
  endfunction

  task automatic shift_core();
    for (int cycle = 0; cycle < cycles(0, CORE_CHAINS - 1); cycle++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) drive(chain, cycle);
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CORE_CHAINS; chain++) compare(chain, cycle);
    end
  endtask

  task automatic shift_ring();
    for (int cycle = 0; cycle < cycles(CORE_CHAINS, CHAINS - 1); cycle++) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) drive(chain, cycle);
      @(posedge clk_ring);
      @(negedge clk_ring);
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) compare(chain, cycle);
    end
  endtask

  int lengths_given;
  int chains_ok;

  initial begin
    lengths_given = 1;
    chains_ok = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > LENGTH_LIMIT) begin
        $display("chain %0d: no usable length (+length%0d=N, 1 to %0d)", chain, chain, LENGTH_LIMIT);
        lengths_given = 0;
      end
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end

    if (lengths_given) begin
      fork
        shift_core();
        shift_ring();
      join
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknowns[chain]);
      if (lengths_given && compared[chain] == length[chain] && mismatches[chain] == 0) chains_ok++;
    end
    $display("FIGURE scan_chains_ok %0d", chains_ok);
    if (chains_ok == CHAINS) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
