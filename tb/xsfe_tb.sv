module xsfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int FETCH_LATENCY_MAX = 9;
  localparam logic [5:0] NODE_ADDRESS = 6'h01;
  localparam logic [5:0] OTHER_NODE = 6'h05;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] LANE_ENABLE = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] DROPS = 8'h04;
  localparam logic [7:0] ID_VALUE = 8'h58;
  localparam logic [7:0] BUSY_BIT = 8'h40;
  localparam logic [7:0] TRUNCATED_BIT = 8'h08;

  localparam int GAP_PAUSE = 0;
  localparam int GAP_FLUSH = 1;
  localparam int GAP_CORE_RESET = 2;
  localparam int GAP_RING_RESET = 3;

  localparam logic [7:0] DONE = 8'h80;
  localparam logic [7:0] ERROR = 8'h81;
  localparam logic [7:0] ACCEPTED = 8'h82;
  localparam logic [7:0] BUSY = 8'h83;

  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RANDOM_TRIALS = 64;
  localparam int RESET_SEED = 7;

  localparam logic [7:0] LENGTH_BIT = 8'h01;
  localparam int SETTLE_CYCLES = 100;
  localparam int PRESENT_LIMIT = 3000;
  localparam int GROUPS_TAKEN = 4;
  localparam int GROUPS_LEFT = 8;

  localparam int STALL_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 400000;

  logic                  clk_core;
  logic                  rst_core_n;
  logic [63:0]           cs_tdata;
  logic [7:0]            cs_tkeep;
  logic                  cs_tvalid;
  logic                  cs_tlast;
  logic                  cs_tready;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_last;
  logic [64*LANES-1:0]   lane_data;
  logic [16*LANES-1:0]   lane_tag;
  logic                  clk_ring;
  logic                  rst_ring_n;
  logic [7:0]            ring_in_data;
  logic                  ring_in_valid;
  logic [7:0]            ring_out_data;
  logic                  ring_out_valid;
  logic                  scan_en;
  logic                  scan_mode;
  logic [16:0]           scan_in;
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

  int unsigned cycle = 0;
  int          bench_errors = 0;
  int          source_errors;
  int          lane_errors;
  int          ring_errors;

  stream_source u_source (
    .clk(clk_core),
    .cycle,
    .cs_tdata,
    .cs_tkeep,
    .cs_tvalid,
    .cs_tlast,
    .cs_tready,
    .errors(source_errors)
  );

  lane_scoreboard #(.LANES(LANES)) u_lanes (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cycle,
    .lane_valid,
    .lane_last,
    .lane_data,
    .lane_tag,
    .lane_ready,
    .errors(lane_errors)
  );

  ring_master u_ring (
    .clk_ring,
    .rst_ring_n,
    .ring_in_data,
    .ring_in_valid,
    .ring_out_data,
    .ring_out_valid,
    .errors(ring_errors)
  );

  real   period_ns;
  string test;
  bit    finishing = 0;

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #13.7;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // the resets fall after time 0, so that they act however the simulator starts
  initial begin
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    bench_errors++;
    if (bench_errors <= 20 && !finishing)
      $display("ERROR cycle %0d bench: %s", cycle, text);
  endtask

  function automatic int error_count();
    return bench_errors + source_errors + lane_errors + ring_errors;
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    u_source.silent = 1;
    u_lanes.silent = 1;
    u_ring.silent = 1;
    u_lanes.summary();
    $display("FIGURE cycles %0d", cycle);
    if (error_count() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // port rules around a core reset, and unknown outputs
  int  release_edges = 0;
  bit  core_reset_seen = 0;

  always @(negedge rst_core_n)
    core_reset_seen = 1;

  always @(posedge clk_core) begin
    if (!rst_core_n || core_reset_seen) begin
      release_edges <= 0;
      core_reset_seen = 0;
    end else if (release_edges < 8) begin
      release_edges <= release_edges + 1;
    end
    // outputs are judged once the reset has seen a clock edge, since flops start in any state
    if (cycle >= 2 && (!rst_core_n || release_edges < 3)) begin
      if (cs_tready !== 1'b0)
        fail($sformatf("cs_tready %b during a core reset or before its release is synchronized", cs_tready));
      if (lane_valid !== '0)
        fail($sformatf("lane_valid %b during a core reset or before its release is synchronized", lane_valid));
    end else if (cycle >= 2 && ($isunknown(cs_tready) || $isunknown(lane_valid))) begin
      fail($sformatf("unknown output after reset: cs_tready %b lane_valid %b", cs_tready, lane_valid));
    end
  end

  // watchdog
  int          stall_cycles = 0;
  int          progress_mark = 0;
  int          progress_seen = 0;
  int unsigned stall_allowed_until = 0;

  always @(posedge clk_core) begin
    progress_mark = u_source.accepted + u_lanes.transfers + u_ring.frames_sent;
    if (progress_mark != progress_seen || cycle < stall_allowed_until) begin
      progress_seen = progress_mark;
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (!finishing && stall_cycles == STALL_LIMIT) begin
      logic [7:0] status;
      logic [7:0] drops;
      logic [7:0] first;
      logic [7:0] answer;
      u_ring.access(0, STATUS, 8'h00, 0, status, first, answer);
      u_ring.access(0, DROPS, 8'h00, 0, drops, first, answer);
      fail($sformatf("watchdog: nothing moved for %0d cycles (%0d beats taken, %0d lane beats, stream line %0d)",
                     STALL_LIMIT, u_source.accepted, u_lanes.transfers, u_source.position + 1));
      fail($sformatf("watchdog: cs_tready %b, STATUS %h, DROPS %0d", cs_tready, status, drops));
      u_lanes.report_unfinished();
      finish_run();
    end
    if (!finishing && cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      u_lanes.report_unfinished();
      finish_run();
    end
  end

  // stop soon after the first error, so that the first mismatch ends the log
  int stop_countdown = 20;

  always @(posedge clk_core) begin
    if (error_count() == 0)
      stop_countdown <= 20;
    else if (stop_countdown > 0)
      stop_countdown <= stop_countdown - 1;
    else if (!finishing)
      finish_run();
  end

  // common tasks

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic quiet_wait(input int count);
    stall_allowed_until = cycle + count + 2;
    core_cycles(count);
  endtask

  task automatic power_on_reset();
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_cycles(10);
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #11.0;
    rst_ring_n = 1'b1;
    core_cycles(8);
    first_access_after_power_on();
  endtask

  // at power-on the first frame may be answered ERROR, as after a ring reset alone
  task automatic first_access_after_power_on();
    logic [7:0] data;
    logic [7:0] first;
    logic [7:0] status;
    u_ring.access(0, ID, 8'h00, 0, data, first, status);
    if (status != ERROR && !(status == DONE && data === ID_VALUE))
      fail($sformatf("first read of ID after power-on answered %h with %h", status, data));
  endtask

  task automatic load_case();
    u_source.load({"tests/cases/", test, ".stream.hex"});
    u_lanes.load({"tests/cases/", test, ".expect.hex"});
    for (int g = 0; g < u_source.gap_count; g++)
      if (u_source.gap_action[g] == GAP_FLUSH || u_source.gap_action[g] == GAP_CORE_RESET)
        u_lanes.cut_window(g);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] first;
    logic [7:0] status;
    u_ring.access(0, address, 8'h00, 0, value, first, status);
    if (first != ACCEPTED || status != DONE)
      fail($sformatf("read of %h answered %h then %h, expected ACCEPTED then DONE", address, first, status));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] data;
    logic [7:0] first;
    logic [7:0] status;
    u_ring.access(1, address, value, 0, data, first, status);
    if (first != ACCEPTED || status != DONE)
      fail($sformatf("write of %h to %h answered %h then %h, expected ACCEPTED then DONE", value, address, first,
                     status));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // after a reset the node may answer BUSY until the old handshake has ended
  task automatic read_when_free(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] first;
    logic [7:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ring.access(0, address, 8'h00, 0, value, first, status);
      if (first != BUSY)
        break;
      repeat (3) @(posedge clk_ring);
    end
    if (status != DONE)
      fail($sformatf("read of %h after a reset answered %h then %h", address, first, status));
  endtask

  // error bits and drops that the case has set since the last reset or clear
  logic [4:0] status_expected = 5'h00;
  logic [4:0] status_total = 5'h00;
  int         drops_expected = 0;
  int         drops_total = 0;

  task automatic account(input logic [7:0] status, input int drops);
    status_expected |= status[4:0];
    status_total |= status[4:0];
    drops_expected = (drops_expected + drops > 255) ? 255 : drops_expected + drops;
    drops_total = (drops_total + drops > 255) ? 255 : drops_total + drops;
  endtask

  task automatic forget_errors();
    status_expected = 5'h00;
    status_total = 5'h00;
    drops_expected = 0;
    drops_total = 0;
  endtask

  // BUSY is not judged here, because lanes may still be working
  task automatic check_errors(input string when);
    logic [7:0] data;
    ring_read(STATUS, data);
    if ((data & ~BUSY_BIT) !== {3'b000, status_expected})
      fail($sformatf("STATUS reads %h %s, expected error bits %h", data, when, status_expected));
    ring_read(DROPS, data);
    if (data !== 8'(drops_expected))
      fail($sformatf("DROPS reads %0d %s, expected %0d", data, when, drops_expected));
  endtask

  task automatic check_end_registers();
    account(u_lanes.tail_status, int'(u_lanes.tail_drops));
    if (status_total !== u_lanes.expected_status[4:0] || drops_total != int'(u_lanes.expected_drops))
      fail($sformatf("the case's gap lines give STATUS %h and DROPS %0d, its end record %h and %0d", status_total,
                     drops_total, u_lanes.expected_status, u_lanes.expected_drops));
    expect_register(STATUS, {3'b000, status_expected}, "at the end, BUSY clear");
    expect_register(DROPS, 8'(drops_expected), "precincts dropped by errors");
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (!(u_source.idle() && u_lanes.finished() && quiet >= 64)) begin
      @(posedge clk_core);
      if (lane_valid == '0 && !cs_tvalid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_for_traffic(input int groups);
    while (u_lanes.total_groups < groups && u_source.gaps_reached == 0 && !u_source.idle())
      @(posedge clk_core);
  endtask

  int unsigned gap_start = 0;

  task automatic wait_gap(input int gap, input int action);
    while (u_source.gaps_reached <= gap && !u_source.idle())
      @(posedge clk_core);
    gap_start = cycle;
    if (u_source.gaps_reached <= gap || u_source.gap_action[gap] != action)
      fail($sformatf("the case has no gap %0d with action %0d", gap, action));
  endtask

  // a gap's errors are all parsed only near its end
  task automatic gap_end(input int gap);
    int unsigned close_cycle;
    close_cycle = gap_start + u_source.gap_cycles[gap] - u_source.gap_cycles[gap] / 8;
    stall_allowed_until = close_cycle + 2;
    while (cycle < close_cycle)
      @(posedge clk_core);
    account(u_source.gap_status[gap], u_source.gap_drops[gap]);
  endtask

  function automatic int busy_lanes();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_valid[l] === 1'b1 || u_lanes.lane_job[l] >= 0)
        count++;
    return count;
  endfunction

  // runs

  task automatic run_stream(input int ready_percent);
    load_case();
    u_lanes.ready_percent = ready_percent;
    power_on_reset();
    forget_errors();
    u_source.start(0);
    drain();
    check_end_registers();
  endtask

  task automatic run_workload();
    real rate;
    int window;
    int beats;
    int first_beat;
    int last_beat;
    run_stream(100);
    window = u_lanes.last_group_cycle - u_lanes.first_group_cycle + 1;
    rate = real'(u_lanes.fewest_groups()) / real'(window);

    // input words a cycle, first accepted beat to last
    beats = 0;
    first_beat = -1;
    last_beat = -1;
    for (int i = 0; i < u_source.lines; i++)
      if (u_source.kind_of(i) == 4'h0 || u_source.kind_of(i) == 4'h1) begin
        if (first_beat < 0)
          first_beat = i;
        last_beat = i;
        beats++;
      end
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d code groups in %0d jobs", l, u_lanes.lane_groups[l], u_lanes.job_starts[l]);
      if (u_lanes.lane_groups[l] == 0)
        fail($sformatf("lane %0d got no work in the sustained run", l));
    end
    $display("FIGURE lane_groups_per_cycle %0.3f", rate);
    $display("FIGURE input_words_per_cycle %0.3f",
             real'(beats) / real'(u_source.accept_cycle[last_beat] - u_source.accept_cycle[first_beat] + 1));
    $display("FIGURE workload_start_ns %0d", longint'(u_lanes.first_group_time));
    $display("FIGURE workload_end_ns %0d", longint'(u_lanes.last_group_time));
  endtask

  task automatic run_idle();
    realtime start_time;
    load_case();
    power_on_reset();
    u_source.start(0);
    start_time = $realtime;
    stall_allowed_until = cycle + 3002;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk_core);
      if (cs_tready !== 1'b1)
        fail("cs_tready low with no stream after reset");
      if (lane_valid !== '0)
        fail("lane_valid high with no stream");
    end
    $display("FIGURE idle_start_ns %0d", longint'(start_time));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (!u_lanes.finished()) begin
      fail("the idle case expects code groups");
      u_lanes.report_unfinished();
    end
    forget_errors();
    check_end_registers();
    expect_register(ID, ID_VALUE, "block identifier");
  endtask

  // a job is measured when the beat that completes it follows a pause, and the worst of them is reported
  task automatic run_fetch();
    int beat;
    int measured;
    longint job_latency;
    longint latency;
    run_stream(100);
    if (u_source.scanned_jobs != u_lanes.jobs)
      fail($sformatf("the stream holds %0d packets (%s), the expect file %0d jobs", u_source.scanned_jobs,
                     u_source.scan_message, u_lanes.jobs));
    measured = 0;
    latency = 0;
    for (int j = 0; j < u_lanes.jobs && j < u_source.scanned_jobs; j++) begin
      beat = u_source.job_end_beat[j];
      if (beat == 0 || u_source.kind_of(beat - 1) != 4'h8)
        continue;
      if (u_lanes.job_shown[j] == 0) begin
        fail($sformatf("job %0d completes after a pause and was never shown", j));
        continue;
      end
      job_latency = longint'(u_lanes.job_first_cycle[j]) - longint'(u_source.accept_cycle[beat]) - 6;
      $display("job %0d: last byte in stream line %0d, taken at cycle %0d; first code group at cycle %0d; latency %0d",
               j, beat + 1, u_source.accept_cycle[beat], u_lanes.job_first_cycle[j], job_latency);
      if (job_latency < -6)
        fail($sformatf("job %0d: its first code group came before its last byte was taken", j));
      if (measured == 0 || job_latency > latency)
        latency = job_latency;
      measured++;
    end
    if (measured == 0) begin
      fail("no job completes after a pause, so there is no fetch latency");
      return;
    end
    if (latency > FETCH_LATENCY_MAX)
      fail($sformatf("first code group %0d cycles after the first bank read request, limit %0d", latency,
                     FETCH_LATENCY_MAX));
    $display("FIGURE fetch_latency_cycles %0d", latency);
  endtask

  task automatic run_overrun();
    run_stream(100);
    if (u_lanes.overrun_groups == 0)
      fail("no code group carried the overrun tag");
    else
      $display("%0d code groups carried the overrun tag", u_lanes.overrun_groups);
  endtask

  // a short core reset while an access is outstanding
  task automatic short_core_reset_during_access();
    logic [7:0] data;
    logic [7:0] status;
    bit complete;
    int sent;
    sent = u_ring.frames_sent;
    fork
      u_ring.frame({2'b00, NODE_ADDRESS}, ID, 8'h00, 0, data, status, complete);
      begin
        wait (u_ring.frames_sent != sent);
        #1.0;
        rst_core_n = 1'b0;
        #13.0;
        rst_core_n = 1'b1;
      end
    join
    if (!complete || status != ACCEPTED)
      fail($sformatf("first frame of the read before the short reset answered %h", status));
    u_ring.frame({2'b00, NODE_ADDRESS}, ID, 8'h00, 0, data, status, complete);
    if (!complete || status != ERROR)
      fail($sformatf("poll after a 13 ns core reset just after byte 3 of the first frame answered %h, not ERROR",
                     status));
    read_when_free(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h after the short reset", data));
  endtask

  task automatic run_reset_core();
    logic [7:0] data;
    logic [7:0] first;
    logic [7:0] status;
    bit complete;
    int busy;
    load_case();
    power_on_reset();
    forget_errors();
    ring_write(LANE_ENABLE, 8'h7F);
    u_source.start(1);
    wait_gap(0, GAP_CORE_RESET);
    account(u_source.gap_status[0], u_source.gap_drops[0]);
    check_errors("before the core reset");
    expect_register(LANE_ENABLE, 8'h7F, "lane enables before the core reset");

    // core reset alone, while lanes work and the next beat is offered
    busy = busy_lanes();
    $display("core reset at cycle %0d: %0d lanes busy, %0d code groups so far", cycle, busy,
             u_lanes.total_groups);
    if (busy == 0)
      fail("no lane was busy at the core reset, so the run does not reset in mid-traffic");
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    u_lanes.core_reset(u_lanes.first_job_after_gap(0));
    forget_errors();
    u_source.skip_gap();
    u_ring.frame({2'b00, OTHER_NODE}, LANE_ENABLE, 8'h5A, 0, data, status, complete);
    if (!complete)
      fail("a frame to another node was not forwarded during the core reset");
    u_ring.access(0, ID, 8'h00, 0, data, first, status);
    if (first != ERROR)
      fail($sformatf("access during the core reset answered %h, expected ERROR", first));
    @(posedge clk_ring);
    #7.0;
    rst_core_n = 1'b1;

    // an access in the first ring cycle after the release
    u_ring.access(0, LANE_ENABLE, 8'h00, 1, data, first, status);
    $display("the read of LANE_ENABLE begun with the release answered %h then %h", first, status);
    if (status == DONE && data !== 8'hFF)
      fail($sformatf("LANE_ENABLE reads %h in the first access after the core reset, expected FF", data));
    else if (status != DONE && status != ERROR)
      fail($sformatf("first access after the core reset ended with %h", status));
    read_when_free(LANE_ENABLE, data);
    if (data !== 8'hFF)
      fail($sformatf("LANE_ENABLE reads %h after the core reset, expected FF", data));
    expect_register(ID, ID_VALUE, "block identifier after the core reset");
    check_errors("after the core reset");

    // the new codestream decodes from its start
    drain();
    check_end_registers();
    u_lanes.core_reset(u_lanes.jobs);
    short_core_reset_during_access();
    expect_register(LANE_ENABLE, 8'hFF, "lane enables after the short reset");
    expect_register(STATUS, 8'h00, "status after the short reset");
  endtask

  // the first frame to the node after a ring reset is answered ERROR and not performed
  task automatic first_frame_after_ring_reset(input logic [7:0] head, input logic [7:0] address,
                                              input logic [7:0] value);
    logic [7:0] data;
    logic [7:0] status;
    bit complete;
    u_ring.frame(head, address, value, 1, data, status, complete);
    if (!complete) begin
      $display("the first frame after the ring reset was cut short while the reset was synchronized");
      u_ring.frame(head, address, value, 0, data, status, complete);
    end
    if (!complete || status != ERROR)
      fail($sformatf("first frame after a ring reset answered %h, expected ERROR", status));
  endtask

  task automatic run_reset_ring();
    logic [7:0] data;
    logic [7:0] status;
    bit complete;
    int sent;
    load_case();
    power_on_reset();
    forget_errors();
    u_source.start(1);
    wait_for_traffic(100);
    ring_write(LANE_ENABLE, 8'h7F);
    wait_gap(0, GAP_RING_RESET);
    u_source.release_gap();

    // ring reset alone, with an access outstanding
    $display("ring reset at cycle %0d: %0d lanes busy, %0d code groups so far", cycle, busy_lanes(),
             u_lanes.total_groups);
    sent = u_ring.frames_sent;
    fork
      u_ring.frame({2'b01, NODE_ADDRESS}, LANE_ENABLE, 8'h7F, 0, data, status, complete);
      begin
        wait (u_ring.frames_sent != sent);
        #1.0;
        rst_ring_n = 1'b0;
      end
    join
    u_ring.frame({2'b00, OTHER_NODE}, ID, 8'h00, 0, data, status, complete);
    if (complete)
      fail("a frame came out of the ring during a ring reset");
    repeat (3) @(posedge clk_ring);
    #9.0;
    rst_ring_n = 1'b1;
    first_frame_after_ring_reset({2'b01, NODE_ADDRESS}, LANE_ENABLE, 8'hAA);
    read_when_free(LANE_ENABLE, data);
    if (data !== 8'h7F)
      fail($sformatf("LANE_ENABLE reads %h after the ring reset, expected 7F", data));

    // ring reset in mid-frame
    fork
      u_ring.frame({2'b00, NODE_ADDRESS}, ID, 8'h00, 0, data, status, complete);
      begin
        repeat (2) @(posedge clk_ring);
        #3.0;
        rst_ring_n = 1'b0;
      end
    join
    if (complete)
      fail("a frame cut by a ring reset came out whole");
    repeat (2) @(posedge clk_ring);
    #11.0;
    rst_ring_n = 1'b1;
    first_frame_after_ring_reset({2'b00, NODE_ADDRESS}, ID, 8'h00);
    read_when_free(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h after the ring reset", data));
    ring_write(LANE_ENABLE, 8'hFF);
    expect_register(LANE_ENABLE, 8'hFF, "lane enables written after the ring reset");

    account(u_source.gap_status[0], u_source.gap_drops[0]);
    drain();
    check_end_registers();
  endtask

  // a write of DE to LANE_ENABLE whose first frame meets a core reset that starts lead cycles before the node
  // samples byte 3 and lasts width cycles
  task automatic write_across_reset(input real lead, input real width, inout int done_answers,
                                    inout int error_answers);
    logic [7:0] data;
    logic [7:0] first;
    logic [7:0] status;
    logic [7:0] read_first;
    logic [7:0] read_status;
    string trial;
    @(posedge clk_ring);
    #1.0;
    fork
      u_ring.access(1, LANE_ENABLE, 8'hDE, 0, data, first, status);
      // the node samples byte 3 of the first frame on the fifth ring edge after the one above
      begin
        #(5.0 * RING_PERIOD_NS - 1.0 - lead * period_ns);
        rst_core_n = 1'b0;
        #(width * period_ns);
        rst_core_n = 1'b1;
      end
    join

    // the read can still meet the ready level low after the reset, so it is repeated until it is performed
    read_status = 8'h00;
    for (int attempt = 0; attempt < 20 && read_status != DONE; attempt++) begin
      if (attempt > 0)
        repeat (3) @(posedge clk_ring);
      u_ring.access(0, LANE_ENABLE, 8'h00, 0, data, read_first, read_status);
    end
    if (read_status != DONE)
      fail($sformatf("read of LANE_ENABLE after a reset answered %h then %h", read_first, read_status));

    trial = $sformatf("reset %0.2f cycles wide, %0.2f cycles before byte 3: write of DE answered %h then %h", width,
                      lead, first, status);
    if (status == ERROR) begin
      error_answers++;
      if (data !== 8'hFF)
        fail($sformatf("%s, and LANE_ENABLE reads %h, expected FF", trial, data));
    end else if (status == DONE) begin
      done_answers++;
      if (data !== 8'hDE)
        fail($sformatf("%s, and LANE_ENABLE reads %h", trial, data));
    end else begin
      fail($sformatf("%s, neither DONE nor ERROR", trial));
    end
  endtask

  task automatic run_reset_write();
    int done_answers;
    int error_answers;
    power_on_reset();
    done_answers = 0;
    error_answers = 0;

    // every whole width and lead
    for (int width = 1; width <= 8; width++)
      for (int lead = 4; lead <= 17; lead++)
        write_across_reset(real'(lead), real'(width), done_answers, error_answers);
    $display("resets of 1 to 8 cycles, 4 to 17 cycles before byte 3: %0d writes DONE, %0d ERROR", done_answers,
             error_answers);

    // random phase against both clocks
    void'($urandom(RESET_SEED));
    done_answers = 0;
    error_answers = 0;
    for (int trial = 0; trial < RESET_RANDOM_TRIALS; trial++)
      write_across_reset(1.0 + real'($urandom_range(0, 18999)) / 1000.0,
                         1.0 + real'($urandom_range(0, 7999)) / 1000.0, done_answers, error_answers);
    $display("%0d resets at random leads and widths: %0d writes DONE, %0d ERROR", RESET_RANDOM_TRIALS, done_answers,
             error_answers);
    expect_register(ID, ID_VALUE, "block identifier after the resets");
  endtask

  // writing ones clears exactly those bits
  task automatic clear_status_bits(input logic [4:0] bits);
    ring_write(STATUS, 8'h00);
    check_errors("after writing 0 to STATUS");
    ring_write(STATUS, {3'b111, ~bits});
    check_errors("after writing 1 to the other STATUS bits");
    ring_write(STATUS, {3'b000, bits});
    status_expected &= ~bits;
    check_errors("after writing 1 to the set STATUS bits");
    $display("STATUS bits %h kept through writes of 0 and of the other bits, then cleared by writing 1", bits);
  endtask

  task automatic run_registers();
    logic [7:0] data;
    logic [7:0] status;
    bit complete;
    int starts;
    int cut_byte;

    load_case();
    power_on_reset();
    forget_errors();

    // reset values, read-only and unmapped addresses
    expect_register(ID, ID_VALUE, "block identifier");
    expect_register(CONTROL, 8'h00, "CONTROL reads 0");
    expect_register(LANE_ENABLE, 8'hFF, "lane enables at reset");
    expect_register(STATUS, 8'h00, "status at reset");
    expect_register(DROPS, 8'h00, "drops at reset");
    ring_write(ID, 8'h12);
    expect_register(ID, ID_VALUE, "ID ignores writes");
    ring_write(STATUS, 8'hFF);
    expect_register(STATUS, 8'h00, "status after writing ones with nothing set");
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h05 : (i == 1) ? 8'h3F : (i == 2) ? 8'h80 : 8'hFF;
      ring_write(address, 8'hA5);
      expect_register(address, 8'h00, "unmapped address");
    end

    // frames that this node must not act on
    u_ring.frame({2'b00, OTHER_NODE}, LANE_ENABLE, 8'h00, 0, data, status, complete);
    if (!complete || status !== 8'h00 || data !== 8'h00)
      fail("a frame to another node was changed");
    u_ring.frame({2'b11, NODE_ADDRESS}, LANE_ENABLE, 8'h00, 0, data, status, complete);
    if (!complete || status !== 8'h00)
      fail("a frame with command 11 was answered");
    u_ring.frame({2'b10, NODE_ADDRESS}, LANE_ENABLE, 8'h00, 0, data, status, complete);
    if (!complete || status !== 8'h00)
      fail("a frame with command 10 was answered");
    expect_register(LANE_ENABLE, 8'hFF, "lane enables after frames not acted on");

    // another access while one is outstanding
    u_ring.frame({2'b01, NODE_ADDRESS}, 8'h10, 8'h01, 0, data, status, complete);
    if (status != ACCEPTED)
      fail($sformatf("first frame of a write answered %h", status));
    u_ring.frame({2'b01, NODE_ADDRESS}, LANE_ENABLE, 8'h00, 0, data, status, complete);
    if (status != BUSY)
      fail($sformatf("a second access while one is outstanding answered %h, expected BUSY", status));
    for (int poll = 0; poll < 20 && status != DONE && status != ERROR; poll++)
      u_ring.frame({2'b01, NODE_ADDRESS}, 8'h10, 8'h01, 0, data, status, complete);
    if (status != DONE)
      fail($sformatf("the outstanding write ended with %h", status));
    expect_register(LANE_ENABLE, 8'hFF, "an access answered BUSY is not performed");

    // disabled lanes take no job
    ring_write(LANE_ENABLE, 8'h0F);
    expect_register(LANE_ENABLE, 8'h0F, "lane enables read back");
    u_source.start(1);
    wait_for_traffic(150);
    ring_read(STATUS, data);
    if (busy_lanes() > 0 && (data & BUSY_BIT) == 0)
      fail($sformatf("STATUS reads %h while lanes work, BUSY clear", data));
    for (int l = 4; l < LANES; l++)
      if (u_lanes.job_starts[l] != 0)
        fail($sformatf("disabled lane %0d started %0d jobs", l, u_lanes.job_starts[l]));
    ring_write(LANE_ENABLE, 8'hFF);

    // a lane disabled in mid-traffic finishes its job and takes at most the one already given to it
    ring_write(LANE_ENABLE, 8'hFE);
    starts = u_lanes.job_starts[0];
    wait_gap(0, GAP_PAUSE);
    core_cycles(100);
    if (u_lanes.job_starts[0] > starts + 1)
      fail($sformatf("lane 0 started %0d jobs after it was disabled", u_lanes.job_starts[0] - starts));
    ring_write(LANE_ENABLE, 8'hFF);

    // sticky bits at a pause
    gap_end(0);
    check_errors("at the pause");
    if (status_expected != 0)
      clear_status_bits(status_expected);
    if (drops_expected != 0) begin
      ring_write(DROPS, 8'h5A);
      drops_expected = 0;
      check_errors("after a write to DROPS");
      $display("DROPS cleared by a write at the pause");
    end
    u_source.release_gap();

    // flush while lanes work
    wait_gap(1, GAP_FLUSH);
    $display("flush at cycle %0d: %0d lanes busy, %0d code groups so far", cycle, busy_lanes(),
             u_lanes.total_groups);
    ring_write(CONTROL, 8'h01);
    u_lanes.flush(u_lanes.first_job_after_gap(1));
    expect_register(CONTROL, 8'h00, "CONTROL after a flush");
    gap_end(1);
    check_errors("after the flush");
    u_source.release_gap();
    drain();
    check_end_registers();
    for (int l = 0; l < LANES; l++)
      if (u_lanes.flush_due[l])
        fail($sformatf("lane %0d showed no header beat after the flush", l));

    // errors provoked with every lane disabled, so that nothing is decoded
    ring_write(LANE_ENABLE, 8'h00);
    if (status_expected != 0)
      clear_status_bits(status_expected);
    ring_write(DROPS, 8'h00);
    cut_byte = (u_source.precinct_start_byte[0] + u_source.precinct_end_byte[0]) / 2;
    u_source.push_cut_copy(u_source.byte_beat[cut_byte]);
    while (!u_source.idle())
      @(posedge clk_core);
    quiet_wait(300);
    expect_register(STATUS, TRUNCATED_BIT, "cs_tlast in mid-precinct");
    expect_register(DROPS, 8'h01, "the precinct cut by cs_tlast");
    status_expected = TRUNCATED_BIT[4:0];
    drops_expected = 1;
    clear_status_bits(TRUNCATED_BIT[4:0]);
    ring_write(DROPS, 8'h37);
    expect_register(DROPS, 8'h00, "any write clears DROPS");
    u_source.push_beat(64'hFFFF_FFFF_FFFF_FFFF, 8'h0F, 1'b0);
    while (!u_source.idle())
      @(posedge clk_core);
    quiet_wait(100);
    ring_read(STATUS, data);
    if ((data & TRUNCATED_BIT) == 0)
      fail($sformatf("STATUS reads %h after a beat with cs_tkeep 0F and no cs_tlast", data));
    ring_write(STATUS, 8'hFF);
    ring_read(STATUS, data);
    if ((data & 8'h1F) != 0)
      fail($sformatf("STATUS reads %h after writing ones", data));
    ring_write(LANE_ENABLE, 8'hFF);
    quiet_wait(200);
  endtask

  // lanes whose presented beat is a header beat (or a code group) of the given precinct, or of any when it is -1
  function automatic logic [LANES-1:0] lanes_presenting(input bit header, input int precinct);
    logic [LANES-1:0] lanes;
    for (int l = 0; l < LANES; l++)
      lanes[l] = lane_valid[l] === 1'b1 && lane_tag[16*l+15] === header
                 && (precinct < 0 || lane_tag[16*l+9 +: 2] === 2'(precinct));
    return lanes;
  endfunction

  // with lane_ready low, the lanes present a beat and then decode the next one
  task automatic settle_stalled(input bit header, input int precinct, input int wanted, input string what);
    logic [LANES-1:0] lanes;
    int unsigned limit;
    limit = cycle + PRESENT_LIMIT;
    stall_allowed_until = limit + SETTLE_CYCLES + 2;
    while ($countones(lanes_presenting(header, precinct)) < wanted && cycle < limit)
      @(posedge clk_core);
    core_cycles(SETTLE_CYCLES);
    lanes = lanes_presenting(header, precinct);
    if ($countones(lanes) < wanted)
      fail($sformatf("%s: lanes %b present them, where %0d lanes should", what, lanes, wanted));
    else
      $display("%s at cycle %0d: lanes %b, tags %h", what, cycle, lanes, lane_tag);
  endtask

  // every lane runs a job from first on, has shown some of its groups and has more to show
  function automatic bit lanes_inside_jobs(input int first);
    for (int l = 0; l < LANES; l++) begin
      int j;
      j = u_lanes.lane_job[l];
      if (j < first || u_lanes.lane_position[l] < GROUPS_TAKEN
          || u_lanes.lane_position[l] + GROUPS_LEFT > u_lanes.job_groups[j])
        return 0;
    end
    return 1;
  endfunction

  // jobs from first to first + 2 are on lanes, each with some of its groups shown and more to show
  function automatic bit jobs_under_way(input int first);
    for (int j = first; j < first + 3; j++)
      if (u_lanes.job_lane[j] < 0 || u_lanes.job_shown[j] < GROUPS_TAKEN
          || u_lanes.job_shown[j] + GROUPS_LEFT > u_lanes.job_groups[j])
        return 0;
    return 1;
  endfunction

  function automatic bit jobs_done_before(input int first);
    for (int j = 0; j < first; j++)
      if (!u_lanes.job_done[j] && !u_lanes.job_droppable[j])
        return 0;
    return 1;
  endfunction

  task automatic wait_for_error(input logic [7:0] bits);
    logic [7:0] data;
    logic [7:0] first;
    logic [7:0] status;
    int unsigned limit;
    limit = cycle + PRESENT_LIMIT;
    do
      u_ring.access(0, STATUS, 8'h00, 0, data, first, status);
    while ((status != DONE || (data & bits) != bits) && cycle < limit);
    if ((data & bits) != bits)
      fail($sformatf("STATUS reads %h: error bits %h not set within %0d cycles", data, bits, PRESENT_LIMIT));
  endtask

  task automatic flush_stalled(input int gap, input string when);
    ring_write(CONTROL, 8'h01);
    u_lanes.flush(u_lanes.first_job_after_gap(gap));
    u_lanes.stalled = 0;
    gap_end(gap);
    check_errors(when);
    u_source.release_gap();
  endtask

  // the source goes on with packet 3 of the stalled precinct, whose lengths pass Lprc
  task automatic error_on_stalled(input int dropped, input string what);
    u_source.release_gap();
    wait_for_error(LENGTH_BIT);
    $display("%s: LENGTH set at cycle %0d, lanes %b present tags %h", what, cycle, lane_valid, lane_tag);
    u_lanes.drop_held(dropped, dropped + 4);
    u_lanes.stalled = 0;
  endtask

  task automatic run_stalled();
    int first;
    int dropped;
    int unsigned limit;
    load_case();
    power_on_reset();
    forget_errors();

    // flush while every lane holds its first header beat
    u_lanes.stalled = 1;
    u_source.start(1);
    wait_gap(0, GAP_FLUSH);
    settle_stalled(1, -1, LANES, "header beats held at the first flush");
    flush_stalled(0, "after the flush of lanes that held header beats");

    // flush while every lane holds a code group of a job that it has begun
    first = u_lanes.first_job_after_gap(0);
    limit = cycle + PRESENT_LIMIT;
    while (!lanes_inside_jobs(first) && cycle < limit)
      @(posedge clk_core);
    if (!lanes_inside_jobs(first))
      fail("the lanes were never all inside jobs of the second codestream");
    u_lanes.stalled = 1;
    wait_gap(1, GAP_FLUSH);
    settle_stalled(0, -1, LANES, "code groups held at the second flush");
    flush_stalled(1, "after the flush of lanes that held code groups");

    // error drop while the lanes of its precinct hold their header beats
    wait_gap(2, GAP_PAUSE);
    first = u_lanes.first_job_after_gap(2);
    while (!jobs_done_before(first))
      @(posedge clk_core);
    u_lanes.stalled = 1;
    u_source.release_gap();
    wait_gap(3, GAP_PAUSE);
    dropped = u_lanes.first_job_after_gap(3) - 4;
    settle_stalled(1, int'(u_lanes.job_precinct[dropped]), 3, "header beats held at the first LENGTH error");
    error_on_stalled(dropped, "header beats held");

    // error drop while the lanes of its precinct hold code groups
    wait_gap(4, GAP_PAUSE);
    dropped = u_lanes.first_job_after_gap(4) - 4;
    limit = cycle + PRESENT_LIMIT;
    while (!jobs_under_way(dropped) && cycle < limit)
      @(posedge clk_core);
    if (!jobs_under_way(dropped))
      fail($sformatf("%s and the next two were never all under way", u_lanes.job_name(dropped)));
    u_lanes.stalled = 1;
    settle_stalled(0, int'(u_lanes.job_precinct[dropped]), 3, "code groups held at the second LENGTH error");
    account(u_source.gap_status[4], u_source.gap_drops[4]);
    check_errors("before the second LENGTH error");
    ring_write(STATUS, LENGTH_BIT);
    status_expected &= ~LENGTH_BIT[4:0];
    error_on_stalled(dropped, "code groups held");

    drain();
    check_end_registers();
    for (int l = 0; l < LANES; l++)
      if (u_lanes.flush_due[l])
        fail($sformatf("lane %0d showed no header beat after the flushes", l));
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    #0;
    case (test)
      "workload":     run_workload();
      "idle":         run_idle();
      "fetch":        run_fetch();
      "backpressure": run_stream(50);
      "errors":       run_stream(80);
      "header":       run_stream(80);
      "mixed":        run_stream(80);
      "overrun":      run_overrun();
      "reset_core": begin
        run_reset_core();
        run_reset_write();
      end
      "reset_ring":   run_reset_ring();
      "registers":    run_registers();
      "stalled":      run_stalled();
      default:        fail($sformatf("no run named '%s'", test));
    endcase
    core_cycles(4);
    finish_run();
  end
endmodule
