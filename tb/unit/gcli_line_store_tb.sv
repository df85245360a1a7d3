module gcli_line_store_tb #(
  parameter int LANES = 8
);

  import xsfe_pkg::*;

  localparam int RETURN_LATENCY = 3;
  localparam int EXPECT_DEPTH = 16;
  localparam int ROUNDS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [LANES-1:0]           count_write_valid;
  logic [LANES-1:0][1:0]      count_write_slot;
  logic [LANES-1:0][1:0]      count_write_packet;
  logic [LANES-1:0][4:0]      count_write_word;
  logic [LANES-1:0][31:0]     count_write_data;
  logic [LANES-1:0]           count_write_grant;
  logic [LANES-1:0]           count_read_valid;
  logic [LANES-1:0][1:0]      count_read_slot;
  logic [LANES-1:0][1:0]      count_read_packet;
  logic [LANES-1:0][4:0]      count_read_word;
  logic [LANES-1:0]           count_read_grant;
  logic [LANES-1:0]           count_read_return_valid;
  logic [LANES-1:0][31:0]     count_read_return_data;
  logic [SLOTS-1:0][3:0][5:0] progress;
  logic                       slot_clear;
  logic [1:0]                 slot_clear_slot;

  gcli_line_store #(
    .LANES (LANES)
  ) u_line_store (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .count_write_valid       (count_write_valid),
    .count_write_slot        (count_write_slot),
    .count_write_packet      (count_write_packet),
    .count_write_word        (count_write_word),
    .count_write_data        (count_write_data),
    .count_write_grant       (count_write_grant),
    .count_read_valid        (count_read_valid),
    .count_read_slot         (count_read_slot),
    .count_read_packet       (count_read_packet),
    .count_read_word         (count_read_word),
    .count_read_grant        (count_read_grant),
    .count_read_return_valid (count_read_return_valid),
    .count_read_return_data  (count_read_return_data),
    .progress                (progress),
    .slot_clear              (slot_clear),
    .slot_clear_slot         (slot_clear_slot)
  );

  int cycle = 0;
  int errors = 0;
  int reads_checked = 0;
  int round_number = 0;
  logic running = 1'b0;

  // what each lane does this round
  int lane_slot [LANES];
  int lane_packet [LANES];
  int lane_words [LANES];
  int lane_next [LANES];
  int write_wait [LANES];
  int read_wait [LANES];

  // written words, and grants counted per slot and packet with their history for the progress check
  logic [31:0] shadow [SLOTS][4][32];
  int granted [SLOTS][4];
  int granted_history [4][SLOTS][4];

  logic [31:0] expect_data [LANES][EXPECT_DEPTH];
  int          expect_cycle [LANES][EXPECT_DEPTH];
  int          expect_head [LANES];
  int          expect_tail [LANES];

  function automatic bit is_writer(int lane);
    return (lane % 2) == 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      int write_grants [2];
      int read_grants [2];
      cycle <= cycle + 1;
      write_grants = '{0, 0};
      read_grants = '{0, 0};

      // progress: grants two edges back
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (int'(progress[s][k]) != granted_history[(cycle + 2) % 4][s][k]) begin
            $error("progress slot %0d packet %0d is %0d, expected %0d", s, k, progress[s][k],
                   granted_history[(cycle + 2) % 4][s][k]);
            errors++;
          end
        end
      end

      for (int i = 0; i < LANES; i++) begin
        if (count_write_grant[i] && !count_write_valid[i]) begin
          $error("lane %0d write granted without a request", i);
          errors++;
        end
        if (count_read_grant[i] && !count_read_valid[i]) begin
          $error("lane %0d read granted without a request", i);
          errors++;
        end

        // writes
        if (count_write_valid[i] && count_write_grant[i]) begin
          write_grants[count_write_slot[i][1]]++;
          shadow[count_write_slot[i]][count_write_packet[i]][count_write_word[i]] = count_write_data[i];
          granted[count_write_slot[i]][count_write_packet[i]]++;
          write_wait[i] = 0;
        end else if (count_write_valid[i]) begin
          write_wait[i]++;
          if (write_wait[i] >= LANES) begin
            $error("lane %0d waited %0d cycles to write", i, write_wait[i]);
            errors++;
          end
        end

        // reads
        if (count_read_valid[i] && count_read_grant[i]) begin
          read_grants[count_read_slot[i][1]]++;
          expect_data[i][expect_tail[i] % EXPECT_DEPTH] = shadow[count_read_slot[i]][count_read_packet[i]][count_read_word[i]];
          expect_cycle[i][expect_tail[i] % EXPECT_DEPTH] = cycle + RETURN_LATENCY;
          expect_tail[i]++;
          read_wait[i] = 0;
        end else if (count_read_valid[i]) begin
          read_wait[i]++;
          if (read_wait[i] >= LANES) begin
            $error("lane %0d waited %0d cycles to read", i, read_wait[i]);
            errors++;
          end
        end

        if (count_read_return_valid[i]) begin
          if (expect_head[i] == expect_tail[i]) begin
            $error("lane %0d read return without a request", i);
            errors++;
          end else begin
            if (expect_cycle[i][expect_head[i] % EXPECT_DEPTH] != cycle) begin
              $error("lane %0d read return in cycle %0d, expected %0d", i, cycle, expect_cycle[i][expect_head[i] % EXPECT_DEPTH]);
              errors++;
            end
            if (count_read_return_data[i] !== expect_data[i][expect_head[i] % EXPECT_DEPTH]) begin
              $error("lane %0d read %h, expected %h", i, count_read_return_data[i], expect_data[i][expect_head[i] % EXPECT_DEPTH]);
              errors++;
            end
            expect_head[i]++;
            reads_checked++;
          end
        end else if (expect_head[i] != expect_tail[i] && expect_cycle[i][expect_head[i] % EXPECT_DEPTH] <= cycle) begin
          $error("lane %0d read return missing in cycle %0d", i, cycle);
          errors++;
          expect_head[i]++;
        end

        // writers fill their packet word by word, readers follow the progress count
        if (is_writer(i)) begin
          if (!count_write_valid[i] || count_write_grant[i]) begin
            if (running && lane_next[i] < lane_words[i] && $urandom_range(3) != 0) begin
              count_write_valid[i] <= 1'b1;
              count_write_slot[i] <= 2'(lane_slot[i]);
              count_write_packet[i] <= 2'(lane_packet[i]);
              count_write_word[i] <= 5'(lane_next[i]);
              count_write_data[i] <= $urandom();
              lane_next[i]++;
            end else begin
              count_write_valid[i] <= 1'b0;
            end
          end
        end else begin
          if (!count_read_valid[i] || count_read_grant[i]) begin
            if (running && lane_next[i] < lane_words[i]
                && int'(progress[lane_slot[i]][lane_packet[i]]) > lane_next[i] && $urandom_range(3) != 0) begin
              count_read_valid[i] <= 1'b1;
              count_read_slot[i] <= 2'(lane_slot[i]);
              count_read_packet[i] <= 2'(lane_packet[i]);
              count_read_word[i] <= 5'(lane_next[i]);
              lane_next[i]++;
            end else begin
              count_read_valid[i] <= 1'b0;
            end
          end
        end
      end

      for (int m = 0; m < 2; m++) begin
        if (write_grants[m] > 1 || read_grants[m] > 1) begin
          $error("memory %0d granted %0d writes and %0d reads in one cycle", m, write_grants[m], read_grants[m]);
          errors++;
        end
      end

      // a clear seen at this edge empties the slot from the next one
      if (slot_clear) begin
        for (int k = 0; k < 4; k++) begin
          granted[slot_clear_slot][k] = 0;
          for (int h = 0; h < 4; h++) granted_history[h][slot_clear_slot][k] = 0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < 4; k++) granted_history[cycle % 4][s][k] = granted[s][k];
      end
    end
  end

  function automatic bit lanes_finished();
    for (int i = 0; i < LANES; i++) begin
      if (lane_next[i] < lane_words[i]) return 1'b0;
      if (count_write_valid[i] || count_read_valid[i]) return 1'b0;
      if (expect_head[i] != expect_tail[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    count_write_valid = '0;
    count_write_slot = '0;
    count_write_packet = '0;
    count_write_word = '0;
    count_write_data = '0;
    count_read_valid = '0;
    count_read_slot = '0;
    count_read_packet = '0;
    count_read_word = '0;
    slot_clear = 1'b0;
    slot_clear_slot = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_words[i] = 0;
      lane_next[i] = 0;
      write_wait[i] = 0;
      read_wait[i] = 0;
      expect_head[i] = 0;
      expect_tail[i] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        granted[s][k] = 0;
        for (int h = 0; h < 4; h++) granted_history[h][s][k] = 0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int r = 0; r < ROUNDS; r++) begin
      round_number = r;

      // the slots of this round start empty
      for (int s = 0; s < 2; s++) begin
        @(posedge clk);
        slot_clear <= 1'b1;
        slot_clear_slot <= 2'((r + s) % 4);
      end
      @(posedge clk);
      slot_clear <= 1'b0;

      // pairs of a writer and a reader on one slot and packet
      for (int i = 0; i < LANES; i++) begin
        lane_slot[i] = (r + (i / 2) / 4) % 4;
        lane_packet[i] = (i / 2) % 4;
        lane_words[i] = (i % 2 == 0) ? $urandom_range(32, 1) : 0;
        lane_next[i] = 0;
      end
      for (int i = 1; i < LANES; i += 2) lane_words[i] = lane_words[i - 1];
      running <= 1'b1;
      @(posedge clk);
      while (!lanes_finished()) @(posedge clk);
      running <= 1'b0;
      repeat (4) @(posedge clk);
    end

    $display("gcli_line_store_tb lanes %0d rounds %0d reads checked %0d", LANES, ROUNDS, reads_checked);
    if (reads_checked < ROUNDS * (LANES / 2) * 8) begin
      $error("too few reads checked");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
