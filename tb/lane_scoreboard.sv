module lane_scoreboard #(
  parameter int LANES = 8,
  parameter int MAX_LINES = 65536,
  parameter int MAX_JOBS = 4096
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  int unsigned           cycle,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_last,
  input  logic [64*LANES-1:0]   lane_data,
  input  logic [16*LANES-1:0]   lane_tag,
  output logic [LANES-1:0]      lane_ready,
  output int                    errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NO_OVERRUN = 9'h1FF;
  localparam int MAX_DROPS = 256;

  logic [99:0] expected [MAX_LINES];
  bit          loaded = 0;
  logic [7:0]  expected_status;
  logic [7:0]  expected_drops;
  logic [7:0]  tail_status;
  logic [7:0]  tail_drops;

  // jobs of the expect file, in codestream order
  int          jobs = 0;
  int          job_line [MAX_JOBS];
  int          job_groups [MAX_JOBS];
  int          job_overrun [MAX_JOBS];
  logic [2:0]  job_precinct [MAX_JOBS];
  logic [1:0]  job_packet [MAX_JOBS];
  logic [7:0]  job_slice [MAX_JOBS];
  logic [15:0] job_slice_index [MAX_JOBS];
  logic [15:0] job_picture [MAX_JOBS];
  bit          job_first_slice [MAX_JOBS];
  bit          job_droppable [MAX_JOBS];
  bit          job_dead [MAX_JOBS];
  int          job_lane [MAX_JOBS];
  int          job_shown [MAX_JOBS];
  bit          job_done [MAX_JOBS];
  int unsigned job_first_cycle [MAX_JOBS];
  int          job_stretch [MAX_JOBS];
  int          job_precinct_order [MAX_JOBS];

  // precincts dropped by errors, by their first job
  int          drops = 0;
  int          drop_job [MAX_DROPS];
  bit          drop_required [MAX_DROPS];
  bit          drop_taken [LANES][MAX_DROPS];

  // lane state
  int          lane_job [LANES] = '{default: -1};
  int          lane_position [LANES] = '{default: 0};
  int          lane_previous_job [LANES] = '{default: -1};
  bit          lane_context [LANES] = '{default: 0};
  logic [7:0]  lane_slice [LANES];
  bit          flush_due [LANES] = '{default: 0};
  bit          held_allowed [LANES] = '{default: 0};
  bit          held_at_flush [LANES] = '{default: 0};
  int          held_limit = 0;
  int          job_starts [LANES] = '{default: 0};
  int          lane_groups [LANES] = '{default: 0};

  // handshake state
  bit          held [LANES] = '{default: 0};
  logic [63:0] held_data [LANES];
  logic [15:0] held_tag [LANES];
  logic        held_last [LANES];
  bit          presenting [LANES] = '{default: 0};
  int unsigned present_cycle [LANES] = '{default: 0};
  bit          reset_seen = 0;

  // run figures
  int          ready_percent = 100;
  bit          stalled = 0;
  int          transfers = 0;
  int          total_groups = 0;
  int          overrun_groups = 0;
  int          header_beats = 0;
  int          resume_beats = 0;
  int          jobs_done = 0;
  int unsigned first_group_cycle = 0;
  int unsigned last_group_cycle = 0;
  realtime     first_group_time = 0;
  realtime     last_group_time = 0;

  bit          silent = 0;

  initial begin
    errors = 0;
    lane_ready = '1;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20 && !silent)
      $display("ERROR cycle %0d lanes: %s", cycle, text);
  endtask

  task automatic clear_lane(input int l);
    lane_job[l] = -1;
    lane_position[l] = 0;
    lane_context[l] = 0;
    held[l] = 0;
    presenting[l] = 0;
    held_allowed[l] = 0;
    held_at_flush[l] = 0;
  endtask

  task automatic load(input string path);
    int line_index;
    int j;
    int precincts;
    for (int i = 0; i < MAX_LINES; i++)
      expected[i] = {4'hE, 96'h0};
    $readmemh(path, expected);
    jobs = 0;
    drops = 0;
    loaded = 0;
    line_index = 0;
    precincts = 0;
    while (line_index < MAX_LINES) begin
      logic [99:0] record;
      record = expected[line_index];
      if (record[99:96] == 4'h2) begin
        expected_status = record[7:0];
        expected_drops = record[15:8];
        tail_status = record[23:16];
        tail_drops = record[31:24];
        loaded = 1;
        break;
      end
      if (record[99:96] != 4'h1 || jobs == MAX_JOBS) begin
        report($sformatf("%s line %0d: expected a job or end record, found %h", path, line_index + 1, record));
        return;
      end
      j = jobs;
      job_line[j] = line_index + 1;
      job_precinct[j] = record[95:93];
      job_packet[j] = record[92:91];
      job_slice[j] = record[90:83];
      job_slice_index[j] = record[82:67];
      job_picture[j] = record[66:51];
      job_first_slice[j] = record[50];
      job_droppable[j] = record[49];
      job_groups[j] = int'(record[48:40]);
      job_overrun[j] = int'(record[39:31]);
      job_stretch[j] = int'(record[30:27]);
      job_dead[j] = 0;
      job_lane[j] = -1;
      job_shown[j] = 0;
      job_done[j] = 0;
      if (job_packet[j] == 2'd0)
        precincts++;
      else if (j == 0 || job_packet[j] != job_packet[j - 1] + 2'd1)
        report($sformatf("%s line %0d: packet %0d out of order", path, line_index + 1, job_packet[j]));
      job_precinct_order[j] = precincts - 1;
      if (job_droppable[j] && job_packet[j] == 2'd0 && drops < MAX_DROPS) begin
        drop_job[drops] = j;
        drop_required[drops] = 1;
        for (int l = 0; l < LANES; l++)
          drop_taken[l][drops] = 0;
        drops++;
      end
      for (int g = 0; g < job_groups[j]; g++)
        if (expected[line_index + 1 + g][99:96] != 4'h0) begin
          report($sformatf("%s line %0d: job of %0d groups ends early", path, line_index + 1, job_groups[j]));
          return;
        end
      line_index += 1 + job_groups[j];
      jobs++;
    end
    if (!loaded)
      report($sformatf("%s: missing, unreadable or without its end record", path));
  endtask

  function automatic logic [1:0] precinct_tag(input int j);
    return job_precinct[j][1:0];
  endfunction

  function automatic int first_job_after_gap(input int gap);
    for (int j = 0; j < jobs; j++)
      if (job_stretch[j] > gap)
        return j;
    return jobs;
  endfunction

  function automatic string job_name(input int j);
    return $sformatf("job %0d (expect line %0d, precinct %0d packet %0d, slice %0d picture %0d)", j,
                     job_line[j], job_precinct[j], job_packet[j], job_slice_index[j], job_picture[j]);
  endfunction

  // a job of an earlier precinct than job j was dropped and lane l has not shown it
  function automatic bit drop_due(input int l, input int j);
    for (int d = 0; d < drops; d++)
      if (!drop_taken[l][d] && drop_required[d] && job_precinct_order[drop_job[d]] < job_precinct_order[j])
        return 1;
    return 0;
  endfunction

  task automatic take_resume(input int l, input int j);
    bit any;
    any = 0;
    for (int d = 0; d < drops; d++)
      if (!drop_taken[l][d] && job_precinct_order[drop_job[d]] < job_precinct_order[j]) begin
        drop_taken[l][d] = 1;
        any = 1;
      end
    if (flush_due[l]) begin
      flush_due[l] = 0;
      any = 1;
    end
    // a drop of a younger precinct can come before an older job starts
    for (int d = 0; d < drops && !any; d++)
      if (!drop_taken[l][d]) begin
        drop_taken[l][d] = 1;
        any = 1;
      end
    if (!any)
      report($sformatf("lane %0d: header beat for %s has resume set, with no drop or flush before it",
                       l, job_name(j)));
  endtask

  // a flush or core reset may cut the last twelve precincts before it, so their drops need not be errors
  task automatic cut_window(input int gap);
    int seen;
    seen = 0;
    for (int j = jobs - 1; j >= 0 && seen < 12; j--)
      if (job_packet[j] == 2'd0 && job_stretch[j] == gap) begin
        seen++;
        for (int d = 0; d < drops; d++)
          if (drop_job[d] == j)
            drop_required[d] = 0;
      end
  endtask

  function automatic bit may_claim(input int l, input int j);
    if (job_lane[j] != -1 || j <= lane_previous_job[l])
      return 0;
    if (job_dead[j])
      return held_allowed[l] && j < held_limit;
    return 1;
  endfunction

  task automatic start_job(input int l, input int j);
    job_lane[j] = l;
    lane_job[l] = j;
    lane_position[l] = 0;
    lane_previous_job[l] = j;
    lane_context[l] = 1;
    lane_slice[l] = job_slice[j];
    job_starts[l]++;
  endtask

  // a job left before its end must belong to a dropped precinct
  task automatic leave_job(input int l, input string why);
    int j;
    j = lane_job[l];
    if (j >= 0 && lane_position[l] < job_groups[j] && !job_droppable[j])
      report($sformatf("lane %0d: %s after %0d of %0d groups of %s", l, why, lane_position[l],
                       job_groups[j], job_name(j)));
    lane_job[l] = -1;
  endtask

  task automatic header_beat(input int l, input logic [63:0] data, input logic [15:0] tag, input logic last);
    int found;
    found = -1;
    if (tag[13:11] !== 3'b000 || tag[6:0] !== 7'h00 || data[63:33] !== 31'h0 || last !== 1'b0)
      report($sformatf("lane %0d: header beat with stray bits, tag %h data %h last %b", l, tag, data, last));
    leave_job(l, "header beat");
    for (int j = 0; j < jobs && found < 0; j++)
      if (may_claim(l, j) && job_slice_index[j] == data[15:0] && job_picture[j] == data[31:16]
          && job_first_slice[j] == data[32] && precinct_tag(j) == tag[10:9] && job_packet[j] == tag[8:7])
        found = j;
    if (found < 0) begin
      report($sformatf("lane %0d: header beat tag %h data %h matches no job that the lane may start",
                       l, tag, data));
      return;
    end
    if (lane_context[l] && lane_slice[l] == job_slice[found])
      report($sformatf("lane %0d: header beat for %s, whose slice the lane already shows", l, job_name(found)));
    header_beats++;
    if (tag[14]) begin
      resume_beats++;
      take_resume(l, found);
    end else if (flush_due[l] && !held_at_flush[l]) begin
      report($sformatf("lane %0d: first header beat after the flush has no resume, %s", l, job_name(found)));
    end else if (drop_due(l, found)) begin
      report($sformatf("lane %0d: first header beat after a drop has no resume, %s", l, job_name(found)));
    end
    held_allowed[l] = 0;
    held_at_flush[l] = 0;
    start_job(l, found);
  endtask

  task automatic group_beat(input int l, input logic [63:0] data, input logic [15:0] tag, input logic last,
                            input int unsigned shown_at);
    int j;
    int index;
    logic [99:0] record;
    logic [15:0] want_tag;
    j = lane_job[l];
    if (j >= 0 && lane_position[l] >= job_groups[j])
      j = -1;
    if (j >= 0 && job_dead[j] && !held_allowed[l]) begin
      report($sformatf("lane %0d: code group tag %h of %s after its drop", l, tag, job_name(j)));
      return;
    end
    if (j < 0) begin
      if (!lane_context[l]) begin
        report($sformatf("lane %0d: code group tag %h with no header beat since reset", l, tag));
        return;
      end
      for (int k = 0; k < jobs && j < 0; k++)
        if (may_claim(l, k) && job_slice[k] == lane_slice[l] && precinct_tag(k) == tag[10:9]
            && job_packet[k] == tag[8:7])
          j = k;
      if (j < 0) begin
        report($sformatf("lane %0d: code group tag %h data %h matches no job of the lane's slice %0d",
                         l, tag, data, lane_slice[l]));
        return;
      end
      start_job(l, j);
    end
    held_allowed[l] = 0;
    held_at_flush[l] = 0;

    index = lane_position[l];
    if (index >= job_groups[j]) begin
      report($sformatf("lane %0d: code group tag %h data %h after all %0d groups of %s", l, tag, data,
                       job_groups[j], job_name(j)));
      return;
    end
    record = expected[job_line[j] + index];
    want_tag = record[79:64];
    if (index == 0)
      job_first_cycle[j] = shown_at;
    if (tag[13] && job_overrun[j] == NO_OVERRUN)
      report($sformatf("lane %0d: overrun tag %h on group %0d of %s, which has no overrun", l, tag, index,
                       job_name(j)));
    else if (tag !== want_tag || last !== want_tag[12] || (index < job_overrun[j] && data !== record[63:0]))
      report($sformatf("lane %0d: group %0d of %s: tag %h data %h last %b, expected tag %h data %h", l, index,
                       job_name(j), tag, data, last, want_tag, record[63:0]));
    if (tag[13])
      overrun_groups++;

    lane_position[l]++;
    job_shown[j] = lane_position[l];
    lane_groups[l]++;
    total_groups++;
    if (total_groups == 1) begin
      first_group_cycle = cycle;
      first_group_time = $realtime;
    end
    last_group_cycle = cycle;
    last_group_time = $realtime;
    if (lane_position[l] == job_groups[j]) begin
      job_done[j] = 1;
      jobs_done++;
    end
  endtask

  // jobs before first that the model does not call droppable must be finished by now
  task automatic close_before(input int first, input string event_name);
    for (int j = 0; j < first && j < jobs; j++) begin
      if (!job_done[j] && !job_droppable[j])
        report($sformatf("%s not finished at the %s (lane %0d, %0d of %0d groups)", job_name(j), event_name,
                         job_lane[j], job_shown[j], job_groups[j]));
      job_droppable[j] = 1;
      job_dead[j] = 1;
    end
  endtask

  // after an error has dropped the jobs from first to last, only a beat presented now may still come from them
  task automatic drop_held(input int first, input int last);
    for (int j = first; j < last && j < jobs; j++) begin
      if (!job_droppable[j])
        report($sformatf("%s is dropped, where the case expects it to finish", job_name(j)));
      job_dead[j] = 1;
    end
    if (held_limit < last)
      held_limit = last;
    for (int l = 0; l < LANES; l++)
      held_allowed[l] = lane_valid[l] === 1'b1;
  endtask

  // a core reset ends every job before first, the first job of the stream after it
  task automatic core_reset(input int first);
    close_before(first, "core reset");
    for (int l = 0; l < LANES; l++) begin
      clear_lane(l);
      lane_previous_job[l] = first - 1;
      flush_due[l] = 0;
      for (int d = 0; d < drops; d++)
        if (drop_job[d] < first)
          drop_taken[l][d] = 1;
    end
  endtask

  // after the flush is written, only a beat presented now may still come from before it
  task automatic flush(input int first);
    close_before(first, "flush");
    held_limit = first;
    for (int l = 0; l < LANES; l++) begin
      flush_due[l] = 1;
      held_allowed[l] = lane_valid[l] === 1'b1;
      held_at_flush[l] = held_allowed[l];
      for (int d = 0; d < drops; d++)
        if (drop_job[d] < first)
          drop_taken[l][d] = 1;
    end
  endtask

  function automatic bit finished();
    for (int j = 0; j < jobs; j++)
      if (!job_done[j] && !job_droppable[j])
        return 0;
    return 1;
  endfunction

  task automatic report_unfinished();
    int shown;
    shown = 0;
    for (int j = 0; j < jobs && shown < 8; j++)
      if (!job_done[j] && !job_droppable[j]) begin
        report($sformatf("%s not finished: lane %0d, %0d of %0d groups", job_name(j), job_lane[j],
                         job_shown[j], job_groups[j]));
        shown++;
      end
  endtask

  task automatic summary();
    int cut;
    int dropped;
    cut = 0;
    dropped = 0;
    for (int j = 0; j < jobs; j++) begin
      if (job_droppable[j] && !job_done[j] && job_shown[j] > 0)
        cut++;
      if (job_droppable[j] && job_shown[j] == 0)
        dropped++;
    end
    $display("%0d code groups, %0d header beats (%0d with resume), %0d overrun groups", total_groups, header_beats,
             resume_beats, overrun_groups);
    $display("%0d of %0d jobs finished, %0d cut short, %0d not shown", jobs_done, jobs, cut, dropped);
  endtask

  function automatic int fewest_groups();
    int least;
    least = lane_groups[0];
    for (int l = 1; l < LANES; l++)
      if (lane_groups[l] < least)
        least = lane_groups[l];
    return least;
  endfunction

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    if (!rst_n || reset_seen) begin
      reset_seen = 0;
      for (int l = 0; l < LANES; l++) begin
        held[l] = 0;
        presenting[l] = 0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [63:0] data;
        logic [15:0] tag;
        logic valid;
        logic last;
        valid = lane_valid[l];
        data = lane_data[64*l +: 64];
        tag = lane_tag[16*l +: 16];
        last = lane_last[l];
        if (held[l] && (valid !== 1'b1 || data !== held_data[l] || tag !== held_tag[l] || last !== held_last[l]))
          report($sformatf("lane %0d: beat not held while not ready: valid %b tag %h data %h, was tag %h data %h",
                           l, valid, tag, data, held_tag[l], held_data[l]));
        if (valid === 1'b1 && !presenting[l]) begin
          presenting[l] = 1;
          present_cycle[l] = cycle;
        end
        if (valid === 1'b1 && lane_ready[l] === 1'b1) begin
          transfers++;
          presenting[l] = 0;
          if (tag[15])
            header_beat(l, data, tag, last);
          else
            group_beat(l, data, tag, last, present_cycle[l]);
        end
        held[l] = valid === 1'b1 && lane_ready[l] !== 1'b1;
        held_data[l] = data;
        held_tag[l] = tag;
        held_last[l] = last;
      end
    end

    for (int l = 0; l < LANES; l++)
      lane_ready[l] <= !stalled && (ready_percent >= 100 || ($urandom % 100) < ready_percent);
  end
endmodule
