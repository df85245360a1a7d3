module lane_dispatch
  import xsfe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    job_valid,
  input  job_t                    job,
  output logic                    job_ready,
  input  logic                    precinct_open,
  input  logic [1:0]              precinct_last_packet,
  input  logic                    precinct_drop,
  input  logic                    precinct_dropped,
  output logic                    precinct_table_ready,
  output logic [GROUPS-1:0]       group_release_valid,
  output logic [GROUPS-1:0][9:0]  group_release_words,
  input  logic [LANES-1:0]        lane_enable,
  output logic [LANES-1:0]        lane_job_valid,
  output job_t                    lane_job,
  input  logic [LANES-1:0]        lane_job_ready,
  input  logic [LANES-1:0]        lane_job_done,
  output logic [LANES-1:0]        lane_abort,
  output logic [LANES-1:0]        drop_notice,
  output logic                    slot_clear,
  output logic [1:0]              slot_clear_slot,
  output logic                    back_busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RELEASE_DEPTH = 8;
  localparam int RUNNING_PRECINCTS = 3;

  // precinct table, oldest entry at the head
  logic [TABLE_ENTRIES-1:0]      table_valid;
  logic [TABLE_ENTRIES-1:0][3:0] table_done;
  logic [2:0]                    table_head;
  logic [2:0]                    table_tail;
  logic [3:0]                    table_count;
  logic                          table_empty;
  // front-end pulses, registered where they arrive, with the number of the youngest precinct for a drop
  logic                          open_pending;
  logic [3:0]                    open_absent;
  logic                          drop_pending;
  logic                          dropped_pending;
  logic [2:0]                    table_tail_next;
  logic                          open_now;
  logic                          drop_now;
  logic                          drop_live;
  logic [2:0]                    drop_precinct;
  logic                          head_advance;
  logic [3:0]                    table_count_next;

  // an open and a drop in one cycle cancel, because only the precinct just opened can be the youngest
  assign open_now = open_pending & ~drop_pending;
  assign drop_now = drop_pending & ~open_pending;
  assign table_empty = table_count == 4'd0;
  assign drop_live = drop_now & ~table_empty;

  // the head entry is freed once every job of its precinct is done, unless it is the one being dropped
  assign head_advance = ~table_empty
                      & (table_done[table_head] == 4'hf)
                      & ~(drop_now & (table_head == drop_precinct));

  assign table_count_next = table_count + 4'(open_now) - 4'(drop_live) - 4'(head_advance);


  assign table_tail_next = table_tail + 3'(open_now) - 3'(drop_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      open_absent <= '0;
      drop_pending <= 1'b0;
      dropped_pending <= 1'b0;
      drop_precinct <= '0;
    end else begin
      open_pending <= precinct_open & ~flush;
      open_absent <= 4'b1110 << precinct_last_packet;
      drop_pending <= precinct_drop & ~flush;
      dropped_pending <= precinct_dropped & ~flush;
      drop_precinct <= flush ? 3'd7 : table_tail_next - 3'd1;
    end
  end

  // lane records
  logic [LANES-1:0]      record_busy;
  logic [LANES-1:0][2:0] record_precinct;
  logic [LANES-1:0][1:0] record_packet;
  logic [LANES-1:0][2:0] record_index;
  logic [LANES-1:0]      record_done;
  logic [LANES-1:0]      record_dropped;
  logic [LANES-1:0]      taken;
  logic [2:0]            offer_index;
  logic                  offer_dropped;

  assign taken = lane_job_valid & lane_job_ready;
  assign offer_dropped = drop_now & (lane_job.precinct == drop_precinct);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      record_done[i] = lane_job_done[i] & record_busy[i];
      record_dropped[i] = record_busy[i] & drop_now & (record_precinct[i] == drop_precinct);
    end
  end

  // jobs done, by precinct entry and packet
  logic [TABLE_ENTRIES-1:0][3:0] done_set;

  always_comb begin
    done_set = '0;
    for (int i = 0; i < LANES; i++) begin
      if (record_done[i]) begin
        done_set[record_precinct[i]][record_packet[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_done <= '0;
      table_head <= '0;
      table_tail <= '0;
      table_count <= '0;
    end else if (flush) begin
      table_valid <= '0;
      table_done <= '0;
      table_head <= '0;
      table_tail <= '0;
      table_count <= '0;
    end else begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (open_now && table_tail == 3'(e)) begin
          table_valid[e] <= 1'b1;
          // packets that the precinct does not carry count as done
          table_done[e] <= open_absent;
        end else if ((drop_live && drop_precinct == 3'(e)) || (head_advance && table_head == 3'(e))) begin
          table_valid[e] <= 1'b0;
          table_done[e] <= '0;
        end else begin
          table_done[e] <= table_done[e] | done_set[e];
        end
      end

      // a drop after the youngest entry was already freed steps both ends back to its number
      if (drop_now && table_empty) begin
        table_head <= table_head - 3'd1;
      end else if (head_advance) begin
        table_head <= table_head + 3'd1;
      end

      table_tail <= table_tail_next;

      table_count <= table_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precinct_table_ready <= 1'b0;
    end else if (flush) begin
      precinct_table_ready <= 1'b1;
    end else begin
      precinct_table_ready <= (table_count_next + 4'(precinct_open)) < 4'(TABLE_ENTRIES);
    end
  end

  // release fifos, one a group, in order of the group's packets
  logic [GROUPS-1:0][RELEASE_DEPTH-1:0]      release_valid;
  logic [GROUPS-1:0][RELEASE_DEPTH-1:0]      release_done;
  logic [GROUPS-1:0][RELEASE_DEPTH-1:0][2:0] release_precinct;
  logic [GROUPS-1:0][RELEASE_DEPTH-1:0][9:0] release_words;
  logic [GROUPS-1:0][2:0]                    release_write;
  logic [GROUPS-1:0][2:0]                    release_read;
  logic [GROUPS-1:0][3:0]                    release_count;
  logic [GROUPS-1:0]                         release_now;
  logic [GROUPS-1:0][3:0]                    release_count_next;
  logic [GROUPS-1:0][RELEASE_DEPTH-1:0]      release_done_set;

  // incoming job
  logic       job_accept;
  logic       arrival_dropped;
  logic       arrival_live;
  logic [9:0] job_words;

  assign job_accept = job_valid & job_ready & ~flush;
  assign arrival_dropped = ~table_valid[job.precinct] | (drop_now & (job.precinct == drop_precinct));
  assign arrival_live = job_accept & ~arrival_dropped;
  assign job_words = 10'(job.significance_words)
                   + 10'(job.count_words)
                   + 10'(job.data_words)
                   + 10'(job.sign_words);

  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      release_now[k] = release_valid[k][release_read[k]] & release_done[k][release_read[k]];
      release_count_next[k] = release_count[k]
                            + 4'(job_accept && job.packet == 2'(k))
                            - 4'(release_now[k]);
    end
  end

  // done marks from lanes, and from a drop for every job of the dropped precinct
  always_comb begin
    release_done_set = '0;
    for (int i = 0; i < LANES; i++) begin
      if (record_done[i]) begin
        release_done_set[record_packet[i]][record_index[i]] = 1'b1;
      end
    end
    for (int k = 0; k < GROUPS; k++) begin
      for (int j = 0; j < RELEASE_DEPTH; j++) begin
        if (drop_now && release_precinct[k][j] == drop_precinct) begin
          release_done_set[k][j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_done <= '0;
      release_precinct <= '0;
      release_words <= '0;
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
      group_release_valid <= '0;
      group_release_words <= '0;
    end else if (flush) begin
      release_valid <= '0;
      release_done <= '0;
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
      group_release_valid <= '0;
    end else begin
      for (int k = 0; k < GROUPS; k++) begin
        for (int j = 0; j < RELEASE_DEPTH; j++) begin
          if (job_accept && job.packet == 2'(k) && release_write[k] == 3'(j)) begin
            release_valid[k][j] <= 1'b1;
            release_done[k][j] <= arrival_dropped;
            release_precinct[k][j] <= job.precinct;
            release_words[k][j] <= job_words;
          end else if (release_now[k] && release_read[k] == 3'(j)) begin
            release_valid[k][j] <= 1'b0;
            release_done[k][j] <= 1'b0;
          end else begin
            release_done[k][j] <= release_done[k][j] | (release_valid[k][j] & release_done_set[k][j]);
          end
        end

        if (job_accept && job.packet == 2'(k)) begin
          release_write[k] <= release_write[k] + 3'd1;
        end
        if (release_now[k]) begin
          release_read[k] <= release_read[k] + 3'd1;
        end
        release_count[k] <= release_count_next[k];

        group_release_valid[k] <= release_now[k];
        if (release_now[k]) begin
          group_release_words[k] <= release_words[k][release_read[k]];
        end
      end
    end
  end

  // job queue, head at entry 0
  job_t [QUEUE_DEPTH-1:0]      queue_job;
  logic [QUEUE_DEPTH-1:0][2:0] queue_index;
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0]      queue_kept;
  logic [QUEUE_DEPTH-1:0]      queue_shifted;
  logic [QUEUE_DEPTH-1:0]      queue_load;
  logic                        queue_empty;

  assign queue_empty = ~queue_valid[0];

  // candidate: the queue head, or the incoming job when the queue is empty
  job_t             candidate;
  logic [2:0]       candidate_index;
  logic             candidate_valid;
  logic             candidate_dropped;
  logic             candidate_allowed;
  logic             offer_waiting;
  logic [LANES-1:0] free_lanes;
  logic             dispatched;
  logic             retarget;
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] lane_grant;
  logic             pop;
  logic             push;

  assign candidate = queue_empty ? job : queue_job[0];
  assign candidate_index = queue_empty ? release_write[job.packet] : queue_index[0];
  assign candidate_valid = queue_empty ? arrival_live : 1'b1;
  assign candidate_dropped = drop_now & (candidate.precinct == drop_precinct);

  // precinct n runs only when every job of precinct n-3 and older is done
  assign candidate_allowed = 3'(candidate.precinct - table_head) < 3'(RUNNING_PRECINCTS);

  assign offer_waiting = |(lane_job_valid & ~lane_job_ready);
  assign free_lanes = lane_job_ready & lane_enable & ~lane_job_valid;
  assign dispatched = candidate_valid & ~candidate_dropped & candidate_allowed & ~offer_waiting & (|free_lanes);

  // an idle lane may stop taking jobs while its output is held, so a waiting offer moves on to a free lane
  assign retarget = offer_waiting & ~offer_dropped & (|free_lanes);
  assign lane_request = free_lanes & {LANES{dispatched | retarget}};

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_request),
    .grant   (lane_grant)
  );

  assign pop = dispatched & ~queue_empty;
  assign push = arrival_live & ~(dispatched & queue_empty);

  // a dropped precinct is the youngest, so its queued jobs leave from the tail and the rest stay packed
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      queue_kept[j] = queue_valid[j] & ~(drop_now & (queue_job[j].precinct == drop_precinct));
    end
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (j == QUEUE_DEPTH - 1) begin
        queue_shifted[j] = pop ? 1'b0 : queue_kept[j];
      end else begin
        queue_shifted[j] = pop ? queue_kept[j+1] : queue_kept[j];
      end
    end
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (j == 0) begin
        queue_load[j] = push & ~queue_shifted[j];
      end else begin
        queue_load[j] = push & ~queue_shifted[j] & queue_shifted[j-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_job <= '0;
      queue_index <= '0;
      queue_valid <= '0;
    end else if (flush) begin
      queue_valid <= '0;
    end else begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        queue_valid[j] <= queue_shifted[j] | queue_load[j];
        if (queue_load[j]) begin
          queue_job[j] <= job;
          queue_index[j] <= release_write[job.packet];
        end else if (pop && j < QUEUE_DEPTH - 1) begin
          queue_job[j] <= queue_job[j+1];
          queue_index[j] <= queue_index[j+1];
        end
      end
    end
  end

  // offer to one lane at a time, held until the lane takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_job_valid <= '0;
      lane_job <= '0;
      offer_index <= '0;
      slot_clear <= 1'b0;
      slot_clear_slot <= '0;
    end else if (flush) begin
      lane_job_valid <= '0;
      slot_clear <= 1'b0;
    end else begin
      if (dispatched) begin
        lane_job_valid <= lane_grant;
        lane_job <= candidate;
        offer_index <= candidate_index;
      end else if (retarget) begin
        lane_job_valid <= lane_grant;
      end else begin
        lane_job_valid <= lane_job_valid & ~lane_job_ready & ~{LANES{offer_dropped}};
      end

      // a precinct gets its line-store slot with its first job
      slot_clear <= dispatched & (candidate.packet == 2'd0);
      if (dispatched) begin
        slot_clear_slot <= candidate.precinct[1:0];
      end
    end
  end

  // what each lane runs, for its done and abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= '0;
      record_precinct <= '0;
      record_packet <= '0;
      record_index <= '0;
      lane_abort <= '0;
    end else if (flush) begin
      record_busy <= '0;
      lane_abort <= record_busy | taken;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (taken[i]) begin
          record_busy[i] <= ~offer_dropped;
          record_precinct[i] <= lane_job.precinct;
          record_packet[i] <= lane_job.packet;
          record_index[i] <= offer_index;
        end else if (record_done[i] || record_dropped[i]) begin
          record_busy[i] <= 1'b0;
        end
        lane_abort[i] <= (record_dropped[i] & ~lane_job_done[i]) | (taken[i] & offer_dropped);
      end
    end
  end

  logic notice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      notice <= 1'b0;
      back_busy <= 1'b0;
    end else if (flush) begin
      job_ready <= 1'b1;
      notice <= 1'b1;
      back_busy <= 1'b0;
    end else begin
      // room for one more job, counting a job taken now as queued
      job_ready <= ~queue_valid[QUEUE_DEPTH-1]
                 & ~(job_accept & queue_valid[QUEUE_DEPTH-2])
                 & (release_count_next[0] < 4'(RELEASE_DEPTH))
                 & (release_count_next[1] < 4'(RELEASE_DEPTH))
                 & (release_count_next[2] < 4'(RELEASE_DEPTH))
                 & (release_count_next[3] < 4'(RELEASE_DEPTH));
      notice <= drop_pending | dropped_pending;
      back_busy <= (|record_busy) | ~queue_empty | (|lane_job_valid) | (|release_valid);
    end
  end

  assign drop_notice = {LANES{notice}};

endmodule
