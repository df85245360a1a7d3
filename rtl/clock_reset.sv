module clock_reset #(
  parameter int LANES = 8
) (
  input  logic             clk_core,
  input  logic             clk_ring,
  input  logic             rst_core_n,
  input  logic             rst_ring_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  output logic             core_rst_n,
  output logic             ring_rst_n,
  input  logic             flush,
  input  logic             front_busy,
  input  logic             precinct_strobe,
  input  logic             packet_strobe,
  input  logic             precinct_close,
  input  logic             front_abort,
  input  logic             front_flush,
  input  logic             payload_valid,
  input  logic             packet_start,
  input  logic             splitter_busy,
  input  logic [11:0]      bank_write_enable,
  input  logic             job_valid,
  input  logic             precinct_open,
  input  logic             precinct_drop,
  input  logic             precinct_dropped,
  input  logic             back_busy,
  input  logic [3:0]       group_release_valid,
  input  logic             slot_clear,
  input  logic [LANES-1:0] lane_job_valid,
  input  logic [LANES-1:0] lane_abort,
  input  logic [LANES-1:0] drop_notice,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] fetch_request,
  input  logic [LANES-1:0] count_write_valid,
  input  logic [LANES-1:0] count_read_valid,
  output logic [LANES-1:0] lane_clk,
  output logic             crossbar_clk,
  output logic             splitter_clk,
  output logic             header_clk,
  output logic             macro_clk
);

  localparam int GATES = LANES + 4;
  localparam int CROSSBAR = LANES;
  localparam int SPLITTER = LANES + 1;
  localparam int HEADER = LANES + 2;
  localparam int MACRO = LANES + 3;

  logic [GATES-1:0]      wake;
  logic [2:0][GATES-1:0] wake_history;
  logic [GATES-1:0]      gate_enable;
  logic [GATES-1:0]      gated_clk;

  // resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // wake conditions
  assign wake[LANES-1:0] = lane_busy | lane_job_valid | lane_abort | drop_notice | {LANES{flush}};
  assign wake[CROSSBAR] = back_busy || job_valid || precinct_open || precinct_drop || precinct_dropped || flush
                       || |lane_busy;
  assign wake[SPLITTER] = splitter_busy || payload_valid || packet_start || precinct_close || front_abort
                          || front_flush || |group_release_valid;
  assign wake[HEADER] = front_busy || precinct_strobe || packet_strobe || precinct_close || front_abort || front_flush;
  assign wake[MACRO] = |bank_write_enable || |fetch_request || |count_write_valid || |count_read_valid || slot_clear;

  // each gate stays open three cycles after its wake condition falls, which carries a read through the port
  // register, the macro and the read-data register, and lets every unit run out the short register chains and
  // clear the pulses that follow its last busy cycle
  // the gates are also open through a core reset and three cycles after it, because a unit may raise its ready
  // levels only on its first clock edge after the reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wake_history <= '1;
    end else begin
      wake_history <= {wake_history[1:0], wake};
    end
  end

  assign gate_enable = wake | wake_history[0] | wake_history[1] | wake_history[2];

  // root clock gates
  for (genvar gate = 0; gate < GATES; gate++) begin : gen_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (gate_enable[gate]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[gate])
    );
  end

  assign lane_clk = gated_clk[LANES-1:0];
  assign crossbar_clk = gated_clk[CROSSBAR];
  assign splitter_clk = gated_clk[SPLITTER];
  assign header_clk = gated_clk[HEADER];
  assign macro_clk = gated_clk[MACRO];

endmodule
