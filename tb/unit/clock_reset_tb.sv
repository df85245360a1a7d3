`timescale 1ns / 1ps

module clock_reset_tb;

  localparam int LANES = 8;

  // gated clocks in counting order: lanes, crossbar, splitter, header, macro
  localparam int CLOCKS = LANES + 4;
  localparam int CROSSBAR = LANES;
  localparam int SPLITTER = LANES + 1;
  localparam int HEADER = LANES + 2;
  localparam int MACRO = LANES + 3;

  logic             clk_core = 1'b0;
  logic             clk_ring = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             rst_ring_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             scan_mode = 1'b0;
  logic             core_rst_n;
  logic             ring_rst_n;
  logic             flush = 1'b0;
  logic             front_busy = 1'b0;
  logic             precinct_strobe = 1'b0;
  logic             packet_strobe = 1'b0;
  logic             precinct_close = 1'b0;
  logic             front_abort = 1'b0;
  logic             front_flush = 1'b0;
  logic             payload_valid = 1'b0;
  logic             packet_start = 1'b0;
  logic             splitter_busy = 1'b0;
  logic [11:0]      bank_write_enable = '0;
  logic             job_valid = 1'b0;
  logic             precinct_open = 1'b0;
  logic             precinct_drop = 1'b0;
  logic             back_busy = 1'b0;
  logic [3:0]       group_release_valid = '0;
  logic             slot_clear = 1'b0;
  logic [LANES-1:0] lane_job_valid = '0;
  logic [LANES-1:0] lane_abort = '0;
  logic [LANES-1:0] drop_notice = '0;
  logic [LANES-1:0] lane_busy = '0;
  logic [LANES-1:0] fetch_request = '0;
  logic [LANES-1:0] count_write_valid = '0;
  logic [LANES-1:0] count_read_valid = '0;
  logic [LANES-1:0] lane_clk;
  logic             crossbar_clk;
  logic             splitter_clk;
  logic             header_clk;
  logic             macro_clk;

  logic [CLOCKS-1:0] gated;
  int                edges[CLOCKS];
  int                failures = 0;

  always #3.225 clk_core = ~clk_core;

  initial begin
    #11.1;
    forever #20 clk_ring = ~clk_ring;
  end

  clock_reset #(
    .LANES (LANES)
  ) u_clock_reset (
    .clk_core            (clk_core),
    .clk_ring            (clk_ring),
    .rst_core_n          (rst_core_n),
    .rst_ring_n          (rst_ring_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .flush               (flush),
    .front_busy          (front_busy),
    .precinct_strobe     (precinct_strobe),
    .packet_strobe       (packet_strobe),
    .precinct_close      (precinct_close),
    .front_abort         (front_abort),
    .front_flush         (front_flush),
    .payload_valid       (payload_valid),
    .packet_start        (packet_start),
    .splitter_busy       (splitter_busy),
    .bank_write_enable   (bank_write_enable),
    .job_valid           (job_valid),
    .precinct_open       (precinct_open),
    .precinct_drop       (precinct_drop),
    .back_busy           (back_busy),
    .group_release_valid (group_release_valid),
    .slot_clear          (slot_clear),
    .lane_job_valid      (lane_job_valid),
    .lane_abort          (lane_abort),
    .drop_notice         (drop_notice),
    .lane_busy           (lane_busy),
    .fetch_request       (fetch_request),
    .count_write_valid   (count_write_valid),
    .count_read_valid    (count_read_valid),
    .lane_clk            (lane_clk),
    .crossbar_clk        (crossbar_clk),
    .splitter_clk        (splitter_clk),
    .header_clk          (header_clk),
    .macro_clk           (macro_clk)
  );

  assign gated = {macro_clk, header_clk, splitter_clk, crossbar_clk, lane_clk};

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : gen_count
    always @(posedge gated[clock]) begin
      edges[clock]++;
    end
  end

  initial begin
    #200000;
    $display("clock_reset_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

  function automatic void fail(input string message);
    failures++;
    $display("%0.1f ns: error: %s", $realtime, message);
  endfunction

  function automatic string clock_name(input int clock);
    case (clock)
      CROSSBAR: return "crossbar";
      SPLITTER: return "splitter";
      HEADER: return "header";
      MACRO: return "macro";
      default: return $sformatf("lane %0d", clock);
    endcase
  endfunction

  task automatic clear_counts();
    foreach (edges[clock]) begin
      edges[clock] = 0;
    end
  endtask

  // drives one wake input for a cycle; index picks the input, lane the bit of per-lane or per-bank inputs
  task automatic set_input(input int index, input int lane, input logic value);
    case (index)
      0: flush = value;
      1: front_busy = value;
      2: precinct_strobe = value;
      3: packet_strobe = value;
      4: precinct_close = value;
      5: front_abort = value;
      6: front_flush = value;
      7: payload_valid = value;
      8: packet_start = value;
      9: splitter_busy = value;
      10: bank_write_enable[lane + 4] = value;
      11: job_valid = value;
      12: precinct_open = value;
      13: precinct_drop = value;
      14: back_busy = value;
      15: group_release_valid[lane % 4] = value;
      16: slot_clear = value;
      17: lane_job_valid[lane] = value;
      18: lane_abort[lane] = value;
      19: drop_notice[lane] = value;
      20: lane_busy[lane] = value;
      21: fetch_request[lane] = value;
      22: count_write_valid[lane] = value;
      default: count_read_valid[lane] = value;
    endcase
  endtask

  // gated edges expected from one cycle of an input
  function automatic int expected_edges(input int index, input int lane, input int clock);
    logic lanes_one;
    logic lanes_all;
    logic crossbar;
    logic splitter;
    logic header;
    logic macro;
    lanes_one = index inside {17, 18, 19, 20};
    lanes_all = index == 0;
    crossbar = index inside {0, 11, 12, 13, 14, 20};
    splitter = index inside {4, 5, 6, 7, 8, 9, 15};
    header = index inside {1, 2, 3, 4, 5, 6};
    macro = index inside {10, 16, 21, 22, 23};
    if (clock < LANES) begin
      return (lanes_all || lanes_one && clock == lane) ? 4 : 0;
    end
    case (clock)
      CROSSBAR: return crossbar ? 4 : 0;
      SPLITTER: return splitter ? 4 : 0;
      HEADER: return header ? 4 : 0;
      default: return macro ? 4 : 0;
    endcase
  endfunction

  task automatic test_wake();
    $display("wake inputs");
    for (int index = 0; index < 24; index++) begin
      for (int lane = 0; lane < LANES; lane += 3) begin
        @(posedge clk_core);
        #0.5;
        clear_counts();
        set_input(index, lane, 1'b1);
        @(posedge clk_core);
        #0.5;
        set_input(index, lane, 1'b0);
        repeat (8) begin
          @(posedge clk_core);
        end
        #0.5;
        for (int clock = 0; clock < CLOCKS; clock++) begin
          if (edges[clock] != expected_edges(index, lane, clock)) begin
            fail($sformatf("input %0d bit %0d: %s clock gave %0d edges, expected %0d", index, lane,
                           clock_name(clock), edges[clock], expected_edges(index, lane, clock)));
          end
        end
      end
    end
  endtask

  // a level held for several cycles keeps its gate open for exactly as long, plus the tail
  task automatic test_level();
    $display("held levels");
    @(posedge clk_core);
    #0.5;
    clear_counts();
    back_busy = 1'b1;
    fetch_request[5] = 1'b1;
    repeat (10) begin
      @(posedge clk_core);
    end
    #0.5;
    back_busy = 1'b0;
    fetch_request[5] = 1'b0;
    repeat (10) begin
      @(posedge clk_core);
    end
    #0.5;
    if (edges[CROSSBAR] != 13 || edges[MACRO] != 13) begin
      fail($sformatf("held level: crossbar %0d edges, macro %0d edges", edges[CROSSBAR], edges[MACRO]));
    end
  endtask

  task automatic test_idle_and_scan();
    $display("idle and scan shift");
    @(posedge clk_core);
    #0.5;
    clear_counts();
    repeat (20) begin
      @(posedge clk_core);
    end
    foreach (edges[clock]) begin
      if (edges[clock] != 0) begin
        fail($sformatf("idle: %s clock gave %0d edges", clock_name(clock), edges[clock]));
      end
    end
    scan_en = 1'b1;
    #0.5;
    clear_counts();
    repeat (20) begin
      @(posedge clk_core);
    end
    #0.5;
    scan_en = 1'b0;
    foreach (edges[clock]) begin
      if (edges[clock] != 20) begin
        fail($sformatf("scan_en: %s clock gave %0d edges", clock_name(clock), edges[clock]));
      end
    end
  endtask

  task automatic test_resets();
    $display("resets");

    // core: asserted at once, released on the second edge
    #1.3;
    rst_core_n = 1'b0;
    #0.1;
    if (core_rst_n !== 1'b0) begin
      fail("core reset not asserted at once");
    end
    if (ring_rst_n !== 1'b1) begin
      fail("core reset reached the ring domain");
    end
    repeat (3) begin
      @(posedge clk_core);
    end
    #1.0;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #0.1;
    if (core_rst_n !== 1'b0) begin
      fail("core reset released after one edge");
    end
    @(posedge clk_core);
    #0.1;
    if (core_rst_n !== 1'b1) begin
      fail("core reset not released after two edges");
    end

    // ring likewise, on its own clock
    #7.7;
    rst_ring_n = 1'b0;
    #0.1;
    if (ring_rst_n !== 1'b0) begin
      fail("ring reset not asserted at once");
    end
    if (core_rst_n !== 1'b1) begin
      fail("ring reset reached the core domain");
    end
    repeat (2) begin
      @(posedge clk_ring);
    end
    #3.0;
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    #0.1;
    if (ring_rst_n !== 1'b0) begin
      fail("ring reset released after one edge");
    end
    @(posedge clk_ring);
    #0.1;
    if (ring_rst_n !== 1'b1) begin
      fail("ring reset not released after two edges");
    end

    // scan mode passes the raw ports
    scan_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.1;
    if (core_rst_n !== 1'b0 || ring_rst_n !== 1'b0) begin
      fail("scan mode: resets not asserted");
    end
    repeat (3) begin
      @(posedge clk_ring);
    end
    #1.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #0.1;
    if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      fail("scan mode: resets not released at once");
    end
    repeat (3) begin
      @(posedge clk_ring);
    end
    scan_mode = 1'b0;
    #0.1;
    if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      fail("leaving scan mode changed the resets");
    end
  endtask

  // every gate is open through a core reset and for three edges after its release
  task automatic test_after_reset();
    $display("gates around a core reset");
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    #0.1;
    clear_counts();
    repeat (5) begin
      @(posedge clk_core);
    end
    #0.5;
    foreach (edges[clock]) begin
      if (edges[clock] != 5) begin
        fail($sformatf("core reset: %s clock gave %0d edges", clock_name(clock), edges[clock]));
      end
    end
    rst_core_n = 1'b1;
    clear_counts();
    repeat (10) begin
      @(posedge clk_core);
    end
    #0.5;
    foreach (edges[clock]) begin
      if (edges[clock] != 5) begin
        fail($sformatf("after a core reset: %s clock gave %0d edges, expected 5", clock_name(clock), edges[clock]));
      end
    end
  endtask

  initial begin
    $display("clock_reset_tb");
    #50;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) begin
      @(posedge clk_ring);
    end
    test_resets();
    test_idle_and_scan();
    test_wake();
    test_level();
    test_after_reset();
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
