module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_OFFSET = 7ns;
  localparam realtime SETTLE = 1ns;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int CORE_CYCLES = 500;
  localparam int RING_CYCLES = 100;

  // control outputs: cs_tready, lane_valid, lane_last, ring_out_valid
  localparam int CONTROLS = 2 * LANES + 2;
  localparam int RING_CONTROL = CONTROLS - 1;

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
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [16:0]           scan_in = '0;
  logic [16:0]           scan_out;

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

  // functional clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #RING_OFFSET;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  wire [CONTROLS-1:0] controls = {ring_out_valid, lane_last, lane_valid, cs_tready};

  function automatic string control_name(int index);
    if (index == 0) return "cs_tready";
    if (index <= LANES) return $sformatf("lane_valid[%0d]", index - 1);
    if (index <= 2 * LANES) return $sformatf("lane_last[%0d]", index - LANES - 1);
    return "ring_out_valid";
  endfunction

  bit      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      samples [CONTROLS];
  bit      not_low [CONTROLS];
  bit      resets_applied;

  function automatic void sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if ($isunknown(controls[index]) && !unknown[index]) begin
        unknown[index] = 1'b1;
        first_unknown[index] = $realtime;
      end
    end
  endfunction

  function automatic void expect_low(int first, int last);
    for (int index = first; index <= last; index++)
      if (controls[index] !== 1'b0 && !not_low[index]) begin
        not_low[index] = 1'b1;
        $display("%s is %b in reset at %t", control_name(index), controls[index], $realtime);
      end
  endfunction

  // ports that accept transfers stay low while the logic behind them is in reset
  always @(negedge clk_core)
    if (resets_applied && !rst_core_n) expect_low(0, LANES);

  always @(negedge clk_ring)
    if (resets_applied && !rst_ring_n) expect_low(RING_CONTROL, RING_CONTROL);

  int unknown_outputs;
  int outputs_not_low;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    resets_applied = 1'b0;

    // both resets after a few cycles from unknown state, each edge away from a clock edge
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    $display("%0d control outputs unknown before the resets", $countbits(controls, 1'bx, 1'bz));
    #SETTLE;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #SETTLE;
    resets_applied = 1'b1;
    repeat (3) @(posedge clk_ring);

    fork
      begin
        @(negedge clk_core);
        #SETTLE;
        rst_core_n = 1'b1;
        repeat (FIRST_CHECKED_EDGE) @(posedge clk_core);
        repeat (CORE_CYCLES) begin
          @(negedge clk_core);
          sample(0, RING_CONTROL - 1);
        end
      end
      begin
        @(negedge clk_ring);
        #SETTLE;
        rst_ring_n = 1'b1;
        repeat (FIRST_CHECKED_EDGE) @(posedge clk_ring);
        repeat (RING_CYCLES) begin
          @(negedge clk_ring);
          sample(RING_CONTROL, RING_CONTROL);
        end
      end
    join

    unknown_outputs = 0;
    outputs_not_low = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        unknown_outputs++;
        $display("%s unknown after release at %t", control_name(index), first_unknown[index]);
      end
      if (not_low[index]) outputs_not_low++;
    end
    $display("checked %0d control outputs over %0d core and %0d ring cycles after release", CONTROLS,
             samples[0], samples[RING_CONTROL]);
    $display("FIGURE unknown_control_outputs %0d", unknown_outputs);
    $display("FIGURE control_outputs_not_low_in_reset %0d", outputs_not_low);
    if (unknown_outputs == 0 && outputs_not_low == 0 && samples[0] == CORE_CYCLES
        && samples[RING_CONTROL] == RING_CYCLES)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
