module lane_dispatch_tb #(
  parameter int LANES = 8
);

  import xsfe_pkg::*;

  localparam int MAX_JOBS = 16384;
  localparam int MAX_PRECINCTS = 4096;
  localparam int RELEASE_DEPTH = 64;

  // front-end model states
  localparam int FRONT_IDLE = 0;
  localparam int FRONT_GAP = 1;
  localparam int FRONT_HOLD = 2;
  localparam int FRONT_CLOSE = 3;

  // job states
  localparam int JOB_MADE = 0;
  localparam int JOB_ACCEPTED = 1;
  localparam int JOB_TAKEN = 2;
  localparam int JOB_DONE = 3;
  localparam int JOB_DROPPED = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   flush;
  logic                   job_valid;
  job_t                   job;
  logic                   job_ready;
  logic                   precinct_open;
  logic                   precinct_drop;
  logic                   precinct_table_ready;
  logic [GROUPS-1:0]      group_release_valid;
  logic [GROUPS-1:0][9:0] group_release_words;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_job_valid;
  job_t                   lane_job;
  logic [LANES-1:0]       lane_job_ready;
  logic [LANES-1:0]       lane_job_done;
  logic [LANES-1:0]       lane_abort;
  logic [LANES-1:0]       drop_notice;
  logic                   slot_clear;
  logic [1:0]             slot_clear_slot;
  logic                   back_busy;

  lane_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .flush                (flush),
    .job_valid            (job_valid),
    .job                  (job),
    .job_ready            (job_ready),
    .precinct_open        (precinct_open),
    .precinct_last_packet (2'd3),
    .precinct_drop        (precinct_drop),
    .precinct_table_ready (precinct_table_ready),
    .group_release_valid  (group_release_valid),
    .group_release_words  (group_release_words),
    .lane_enable          (lane_enable),
    .lane_job_valid       (lane_job_valid),
    .lane_job             (lane_job),
    .lane_job_ready       (lane_job_ready),
    .lane_job_done        (lane_job_done),
    .lane_abort           (lane_abort),
    .drop_notice          (drop_notice),
    .slot_clear           (slot_clear),
    .slot_clear_slot      (slot_clear_slot),
    .back_busy            (back_busy)
  );

  int cycle = 0;
  int errors = 0;

  // knobs of the current phase
  int make_jobs = 0;
  int gap_most = 4;
  int run_least = 5;
  int run_most = 60;
  int drop_percent = 0;
  int flush_percent = 0;
  int enable_percent = 0;
  int padding_percent = 0;
  int stall_percent = 0;
  bit check_latency = 1'b0;

  // jobs by id, which rides in the job's slice index
  int job_precinct [MAX_JOBS];
  int job_packet [MAX_JOBS];
  int job_words [MAX_JOBS];
  int job_state [MAX_JOBS];
  int job_finished_cycle [MAX_JOBS];
  int jobs_made = 0;
  int jobs_taken = 0;
  int jobs_done = 0;
  int jobs_dropped = 0;
  int latency_checked = 0;

  // precincts by absolute number
  int  precinct_live [MAX_PRECINCTS];
  bit  precinct_dropped [MAX_PRECINCTS];
  int  precinct_drop_cycle [MAX_PRECINCTS];
  int  precinct_done_jobs [MAX_PRECINCTS];
  int  precinct_done_cycle [MAX_PRECINCTS];
  int  precincts_made = 0;
  int  epoch_first = 0;
  int  drops = 0;
  int  flushes = 0;
  int  held_drops = 0;
  int  finished_drops = 0;
  int  full_cycles = 0;
  int  moves = 0;

  // front-end model
  int front_state = FRONT_IDLE;
  int front_gap = 0;
  int front_precinct = 0;
  int front_packet = 0;
  int front_live = 0;
  int front_job = 0;
  bit front_dropped = 1'b0;

  // accepted live jobs in dispatch order, and per group the accepted jobs in release order
  int order [MAX_JOBS];
  int order_head = 0;
  int order_tail = 0;
  int release_fifo [GROUPS][RELEASE_DEPTH];
  int release_head [GROUPS];
  int release_tail [GROUPS];

  // lane model
  bit lane_busy [LANES];
  bit lane_stalled [LANES];
  int lane_id [LANES];
  int lane_left [LANES];
  int lane_abort_deadline [LANES];

  // the previous cycle's view, for offer checks
  logic [LANES-1:0] previous_valid;
  int               previous_offer;
  logic [LANES-1:0] previous_ready;
  logic [LANES-1:0] previous_enable;
  int               flush_cycle = -100;
  int               drop_cycle = -100;
  int               expect_offer = -1;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic bit finished(int id);
    return job_state[id] == JOB_DONE || job_state[id] == JOB_DROPPED;
  endfunction

  // precincts at least three back in live order are all done
  function automatic bit rule_met(int precinct, int settle);
    for (int a = epoch_first; a < precinct; a++) begin
      if (!precinct_dropped[a] && precinct_live[a] <= precinct_live[precinct] - 3) begin
        if (precinct_done_jobs[a] != 4) return 1'b0;
        if (precinct_done_cycle[a] > cycle - settle) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void drop_job(int id);
    if (!finished(id)) begin
      job_state[id] = JOB_DROPPED;
      job_finished_cycle[id] = cycle;
      jobs_dropped++;
    end
  endfunction

  function automatic job_t make_job(int id);
    job_t made;
    for (int b = 0; b < $bits(job_t); b++) made[b] = 1'($urandom_range(1));
    made.precinct = 3'(front_live);
    made.packet = 2'(front_packet);
    made.significance_words = 9'($urandom_range(4));
    made.count_words = 9'($urandom_range(40, 1));
    made.data_words = 9'($urandom_range(200));
    made.sign_words = 9'($urandom_range(30));
    made.slice_index = 16'(id);
    return made;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      int offered;
      int offer_lane;
      cycle <= cycle + 1;

      if (cycle == flush_cycle + 1 && drop_notice != '1) fail("no drop notice after a flush");
      if (cycle == drop_cycle + 2 && drop_notice != '1) fail("no drop notice after a drop");
      if (drop_notice != '0 && drop_notice != '1) fail("drop notice differs between lanes");

      // releases come in the order of each group's jobs, once they are finished
      for (int k = 0; k < GROUPS; k++) begin
        if (group_release_valid[k]) begin
          if (release_head[k] == release_tail[k]) begin
            fail($sformatf("group %0d released with nothing outstanding", k));
          end else begin
            int id;
            id = release_fifo[k][release_head[k] % RELEASE_DEPTH];
            if (!finished(id) || job_finished_cycle[id] >= cycle) fail($sformatf("group %0d released job %0d before it finished", k, id));
            if (int'(group_release_words[k]) != job_words[id]) begin
              fail($sformatf("group %0d released %0d words, job %0d has %0d", k, group_release_words[k], id, job_words[id]));
            end
            release_head[k]++;
          end
        end
      end

      // flush seen by the unit at this edge, after the releases that it let out
      if (flush) begin
        flushes++;
        flush_cycle = cycle;
        for (int id = 0; id < jobs_made; id++) begin
          if (job_state[id] != JOB_MADE) drop_job(id);
        end
        for (int k = 0; k < GROUPS; k++) release_head[k] = release_tail[k];
        order_head = order_tail;
        epoch_first = precincts_made;
        front_state = FRONT_IDLE;
        front_live = 0;
        front_gap = 2;
        expect_offer = -1;
        job_valid <= 1'b0;
      end

      // offers: one lane at a time, to a free enabled lane, held until taken
      while (order_head != order_tail && job_state[order[order_head % MAX_JOBS]] == JOB_DROPPED) order_head++;
      offered = 0;
      offer_lane = -1;
      for (int i = 0; i < LANES; i++) begin
        if (lane_job_valid[i]) begin
          offered++;
          offer_lane = i;
        end
      end
      if (offered > 1) fail("job offered to several lanes");
      if (offered == 1 && !flush) begin
        int id;
        int a;
        id = int'(lane_job.slice_index);
        a = job_precinct[id];
        if (previous_valid == '0 || id != previous_offer) begin
          if (!previous_enable[offer_lane] || !previous_ready[offer_lane]) fail($sformatf("job %0d offered to lane %0d, not free", id, offer_lane));
          if (previous_valid != '0 && job_state[previous_offer] == JOB_ACCEPTED && !precinct_dropped[job_precinct[previous_offer]]) begin
            fail($sformatf("offer of job %0d replaced before it was taken", previous_offer));
          end
          if (job_state[id] == JOB_DROPPED) begin
            // the offer may already be on its way in the cycle that the drop arrives
            if (!precinct_dropped[a] || cycle > precinct_drop_cycle[a] + 1) fail($sformatf("job %0d offered after its drop", id));
          end else begin
            if (job_state[id] != JOB_ACCEPTED) fail($sformatf("job %0d offered in state %0d", id, job_state[id]));
            if (order_head == order_tail || order[order_head % MAX_JOBS] != id) fail($sformatf("job %0d offered out of order", id));
            else order_head++;
            if (!rule_met(a, 0)) fail($sformatf("job %0d offered before precinct n-3 is done", id));
          end
          if (job_packet[id] == 0 && !(slot_clear && slot_clear_slot == 2'(precinct_live[a]))) fail($sformatf("no slot clear with job %0d", id));
          if (job_packet[id] != 0 && slot_clear) fail("slot clear without a first job");
          if (expect_offer >= 0 && expect_offer != id) fail($sformatf("job %0d offered, job %0d expected", id, expect_offer));
          if (expect_offer == id) latency_checked++;
          expect_offer = -1;
        end else if (lane_job_valid != previous_valid) begin
          moves++;
          if (!previous_enable[offer_lane] || !previous_ready[offer_lane]) fail($sformatf("job %0d moved to lane %0d, not free", id, offer_lane));
        end
      end else if (slot_clear && offered == 0) begin
        fail("slot clear without an offer");
      end
      if (expect_offer >= 0) begin
        fail($sformatf("job %0d was not offered in the cycle after it came", expect_offer));
        expect_offer = -1;
      end

      // lanes
      for (int i = 0; i < LANES; i++) begin
        bit taken;
        taken = lane_job_valid[i] && lane_job_ready[i];
        if (lane_abort[i]) begin
          if (cycle == flush_cycle + 1) begin
            lane_busy[i] = 1'b0;
          end else if (!lane_busy[i] && lane_job_done[i]) begin
            // the abort crossed the lane's own done, which the lane ignores
          end else if (!lane_busy[i]) begin
            fail($sformatf("lane %0d aborted while idle", i));
          end else if (job_state[lane_id[i]] != JOB_DROPPED) begin
            fail($sformatf("lane %0d aborted on job %0d, whose precinct stands", i, lane_id[i]));
          end else begin
            lane_busy[i] = 1'b0;
          end
        end
        if (lane_busy[i] && job_state[lane_id[i]] == JOB_DROPPED
            && cycle > lane_abort_deadline[i] && cycle > job_finished_cycle[lane_id[i]] + 3) begin
          fail($sformatf("lane %0d not aborted on job %0d", i, lane_id[i]));
          lane_busy[i] = 1'b0;
        end

        lane_job_done[i] <= 1'b0;
        if (taken && !flush) begin
          int id;
          id = int'(lane_job.slice_index);
          if (lane_busy[i]) fail($sformatf("lane %0d took a job while busy", i));
          if (job_state[id] == JOB_DROPPED) begin
            if (cycle > precinct_drop_cycle[job_precinct[id]] + 1) fail($sformatf("job %0d of a dropped precinct taken", id));
          end else if (job_state[id] != JOB_ACCEPTED) begin
            fail($sformatf("job %0d taken in state %0d", id, job_state[id]));
          end else begin
            job_state[id] = JOB_TAKEN;
          end
          jobs_taken++;
          lane_busy[i] = 1'b1;
          lane_id[i] = id;
          lane_left[i] = $urandom_range(run_most, run_least);
          lane_abort_deadline[i] = cycle + 3;
        end else if (taken && flush) begin
          lane_busy[i] = 1'b1;
          lane_id[i] = int'(lane_job.slice_index);
          lane_left[i] = 1000000;
          lane_abort_deadline[i] = cycle + 1;
        end else if (lane_busy[i] && !flush) begin
          lane_left[i]--;
          if (lane_left[i] <= 0) begin
            lane_busy[i] = 1'b0;
            lane_job_done[i] <= 1'b1;
            if (job_state[lane_id[i]] == JOB_TAKEN) begin
              int a;
              a = job_precinct[lane_id[i]];
              job_state[lane_id[i]] = JOB_DONE;
              job_finished_cycle[lane_id[i]] = cycle;
              jobs_done++;
              precinct_done_jobs[a]++;
              if (precinct_done_jobs[a] == 4) precinct_done_cycle[a] = cycle;
            end
          end
        end
      end

      previous_valid = lane_job_valid;
      previous_offer = int'(lane_job.slice_index);
      previous_ready = lane_job_ready;
      previous_enable = lane_enable;

      // front end: precinct_open and precinct_drop are single-cycle pulses
      precinct_open <= 1'b0;
      precinct_drop <= 1'b0;
      flush <= 1'b0;

      if (job_valid && !job_ready) full_cycles++;

      if (!flush) begin
        // the job held on the port
        if (job_valid && job_ready) begin
          int id;
          id = int'(job.slice_index);
          job_valid <= 1'b0;
          if (front_dropped) begin
            drop_job(id);
          end else begin
            job_state[id] = JOB_ACCEPTED;
            order[order_tail % MAX_JOBS] = id;
            order_tail++;
          end
          release_fifo[job_packet[id]][release_tail[job_packet[id]] % RELEASE_DEPTH] = id;
          release_tail[job_packet[id]]++;
          if (release_tail[job_packet[id]] - release_head[job_packet[id]] > RELEASE_DEPTH) fail("release model overflow");

          // a job that meets an empty unit is offered in the next cycle
          if (check_latency && !front_dropped && order_tail - order_head == 1 && lane_job_valid == '0) begin
            bit lane_free;
            lane_free = 1'b0;
            for (int i = 0; i < LANES; i++) begin
              if (lane_enable[i] && lane_job_ready[i]) lane_free = 1'b1;
            end
            if (lane_free && rule_met(front_precinct, 12)) expect_offer = id;
          end

          front_packet++;
          front_state = (front_packet == 4 || front_dropped) ? FRONT_CLOSE : FRONT_GAP;
          front_gap = $urandom_range(gap_most);

          // long padding after the last packet lets its jobs finish before a late drop
          if (front_packet == 4 && $urandom_range(99) < padding_percent) front_gap = $urandom_range(400, 100);
        end

        if ($urandom_range(999) < flush_percent) begin
          flush <= 1'b1;
        end else if (job_valid && !job_ready && !front_dropped && $urandom_range(99) < drop_percent) begin
          // drop while the job waits on the port; it is still taken later and released as dropped
          held_drops++;
          precinct_drop <= 1'b1;
          front_dropped = 1'b1;
          precinct_dropped[front_precinct] = 1'b1;
          precinct_drop_cycle[front_precinct] = cycle + 1;
          drop_cycle = cycle + 1;
          drops++;
          for (int id = 0; id < jobs_made; id++) begin
            if (job_precinct[id] == front_precinct && job_state[id] != JOB_MADE) drop_job(id);
          end
        end else if (front_gap > 0) begin
          front_gap--;
        end else begin
          case (front_state)
            FRONT_IDLE: begin
              if (make_jobs > 0 && precinct_table_ready) begin
                int open_count;
                open_count = 0;
                for (int a = epoch_first; a < precincts_made; a++) begin
                  if (!precinct_dropped[a] && precinct_done_jobs[a] != 4) open_count++;
                end
                if (open_count >= TABLE_ENTRIES) fail("precinct table ready with every entry in use");
                precinct_open <= 1'b1;
                front_precinct = precincts_made;
                precincts_made++;
                if (precincts_made >= MAX_PRECINCTS) fail("precinct model overflow");
                precinct_live[front_precinct] = front_live;
                precinct_dropped[front_precinct] = 1'b0;
                precinct_done_jobs[front_precinct] = 0;
                precinct_done_cycle[front_precinct] = 0;
                front_packet = 0;
                front_dropped = 1'b0;
                front_state = FRONT_GAP;
                front_gap = 2 + $urandom_range(gap_most);
              end
            end
            FRONT_GAP: begin
              if ($urandom_range(99) < drop_percent) begin
                front_state = FRONT_CLOSE;
                front_dropped = 1'b1;
                precinct_drop <= 1'b1;
                precinct_dropped[front_precinct] = 1'b1;
                precinct_drop_cycle[front_precinct] = cycle + 1;
                drop_cycle = cycle + 1;
                drops++;
                for (int id = 0; id < jobs_made; id++) begin
                  if (job_precinct[id] == front_precinct && job_state[id] != JOB_MADE) drop_job(id);
                end
              end else begin
                int id;
                job_t made;
                id = jobs_made;
                jobs_made++;
                if (jobs_made >= MAX_JOBS) fail("job model overflow");
                made = make_job(id);
                job <= made;
                job_valid <= 1'b1;
                job_words[id] = int'(made.significance_words) + int'(made.count_words) + int'(made.data_words)
                              + int'(made.sign_words);
                job_precinct[id] = front_precinct;
                job_packet[id] = front_packet;
                job_state[id] = JOB_MADE;
                job_finished_cycle[id] = 0;
                front_state = FRONT_HOLD;
                make_jobs--;
              end
            end
            FRONT_CLOSE: begin
              // a drop may also come after the last packet, when the padding is cut short
              if (!front_dropped && $urandom_range(99) < drop_percent) begin
                if (precinct_done_jobs[front_precinct] == 4) finished_drops++;
                precinct_drop <= 1'b1;
                precinct_dropped[front_precinct] = 1'b1;
                precinct_drop_cycle[front_precinct] = cycle + 1;
                drop_cycle = cycle + 1;
                drops++;
                for (int id = 0; id < jobs_made; id++) begin
                  if (job_precinct[id] == front_precinct && job_state[id] != JOB_MADE) drop_job(id);
                end
              end else if (!front_dropped) begin
                front_live++;
              end
              front_state = FRONT_IDLE;
              front_gap = 1 + $urandom_range(gap_most);
            end
            default: begin
            end
          endcase
        end
      end

      // lane enables; one lane always stays enabled
      if ($urandom_range(999) < enable_percent) begin
        logic [LANES-1:0] enable;
        enable = LANES'($urandom());
        enable[$urandom_range(LANES - 1)] = 1'b1;
        lane_enable <= enable;
      end

      // an idle lane holding an output beat takes no job
      for (int i = 0; i < LANES; i++) begin
        if ($urandom_range(999) < stall_percent) lane_stalled[i] = !lane_stalled[i];
        if (stall_percent == 0) lane_stalled[i] = 1'b0;
        lane_job_ready[i] <= !lane_busy[i] && !lane_stalled[i];
      end
    end
  end

  task automatic phase(string name, int jobs, int gap, int least, int most, int drop, int flush_rate, int enable_rate,
                       int padding, int stall, bit latency);
    make_jobs = jobs;
    gap_most = gap;
    run_least = least;
    run_most = most;
    drop_percent = drop;
    flush_percent = flush_rate;
    enable_percent = enable_rate;
    padding_percent = padding;
    stall_percent = stall;
    check_latency = latency;
    while (make_jobs > 0) @(posedge clk);
    $display("phase %s done at cycle %0d: taken %0d done %0d dropped %0d drops %0d flushes %0d", name, cycle, jobs_taken,
             jobs_done, jobs_dropped, drops, flushes);
  endtask

  task automatic drain();
    int waited;
    drop_percent = 0;
    flush_percent = 0;
    enable_percent = 0;
    padding_percent = 0;
    stall_percent = 0;
    lane_enable <= '1;
    waited = 0;
    while ((front_state != FRONT_IDLE || job_valid || order_head != order_tail || lane_job_valid != '0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < LANES; i++) begin
      while (lane_busy[i] && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (30) @(posedge clk);
    for (int k = 0; k < GROUPS; k++) begin
      if (release_head[k] != release_tail[k]) fail($sformatf("group %0d has %0d releases outstanding", k, release_tail[k] - release_head[k]));
    end
    if (back_busy) fail("busy after the drain");
    if (!job_ready || !precinct_table_ready) fail("not ready after the drain");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    flush = 1'b0;
    job_valid = 1'b0;
    job = '0;
    precinct_open = 1'b0;
    precinct_drop = 1'b0;
    lane_enable = '1;
    lane_job_ready = '0;
    lane_job_done = '0;
    previous_valid = '0;
    previous_offer = 0;
    previous_ready = '0;
    previous_enable = '0;
    for (int k = 0; k < GROUPS; k++) begin
      release_head[k] = 0;
      release_tail[k] = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_busy[i] = 1'b0;
      lane_stalled[i] = 1'b0;
      lane_id[i] = 0;
      lane_left[i] = 0;
      lane_abort_deadline[i] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // name, jobs, gap, run least and most, drop %, flush and enable per mille, padding %, stall per mille, latency check
    phase("latency", 40, 30, 3, 20, 0, 0, 0, 0, 0, 1'b1);
    drain();
    phase("steady", 600, 3, 20, 120, 0, 0, 0, 0, 0, 1'b0);
    phase("stalls", 400, 3, 5, 60, 0, 0, 0, 0, 100, 1'b0);
    phase("drops", 800, 4, 5, 80, 8, 0, 20, 0, 30, 1'b0);
    phase("held", 300, 1, 60, 200, 10, 0, 300, 0, 0, 1'b0);
    drain();
    phase("padding", 300, 3, 5, 40, 30, 0, 0, 70, 0, 1'b0);
    drain();
    phase("flushes", 800, 3, 5, 80, 5, 3, 20, 10, 30, 1'b0);
    drain();
    phase("latency again", 20, 30, 3, 20, 0, 0, 0, 0, 0, 1'b1);
    drain();

    $display("lane_dispatch_tb lanes %0d jobs %0d taken %0d done %0d dropped %0d drops %0d flushes %0d latency checks %0d",
             LANES, jobs_made, jobs_taken, jobs_done, jobs_dropped, drops, flushes, latency_checked);
    if (latency_checked < 30) fail("too few latency checks");
    $display("drops while a job waits %0d, drops of finished precincts %0d, cycles with a job waiting %0d, offers moved %0d",
             held_drops, finished_drops, full_cycles, moves);
    if (drops < 20 || flushes < 2 || held_drops < 2 || finished_drops < 1) fail("too few drops or flushes");
    if (moves < 10) fail("too few offers moved");
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  // a watchdog for a unit that stops dispatching
  initial begin
    #50000000;
    $error("watchdog");
    $finish;
  end

endmodule
