`timescale 1ns / 1ps

module front_end_tb;

  import xsfe_pkg::*;

  localparam int STREAM_LINES = 65536;
  localparam int EXPECT_LINES = 262144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  // ports of the four units
  logic [63:0]       cs_tdata;
  logic [7:0]        cs_tkeep;
  logic              cs_tvalid;
  logic              cs_tlast;
  logic              cs_tready;
  logic              ingress_valid;
  logic [63:0]       ingress_data;
  logic [3:0]        ingress_count;
  logic [7:0]        ingress_keep;
  logic [7:0]        ingress_last;
  logic              ingress_bad;
  logic              ingress_take;
  logic              ingress_busy;
  logic              flush;
  logic              precinct_table_ready;
  logic              error_truncated;
  logic              error_marker;
  logic              error_header;
  logic              error_size;
  logic              error_length;
  logic              front_busy;
  logic [55:0]       header_bytes;
  logic              precinct_strobe;
  logic              packet_strobe;
  logic [1:0]        packet_index;
  logic              first_precinct;
  logic              precinct_close;
  logic              parser_error_in_precinct;
  logic              front_abort;
  logic              front_flush;
  logic              header_error;
  logic              vertical_error;
  logic [3:0][3:0]   significance_bytes;
  logic [12:0]       padding_bytes;
  logic [2:0]        levels;
  logic              long_headers;
  logic [7:0][7:0]   band_gain;
  logic [7:0][7:0]   band_priority;
  logic [7:0][8:0]   band_groups;
  logic [7:0][5:0]   significance_groups;
  logic [7:0]        slice_sequence;
  logic [15:0]       slice_index;
  logic [15:0]       picture_count;
  logic              first_slice;
  logic              payload_valid;
  logic [63:0]       payload_data;
  logic [3:0]        payload_count;
  logic              payload_subpacket_end;
  logic              payload_packet_end;
  logic              payload_ready;
  logic              packet_header_ready;
  logic              drop_wait;
  logic              splitter_busy;
  logic              packet_start;
  job_t              packet_job;
  logic [9:0]        packet_words;
  logic              precinct_open;
  logic [1:0]        precinct_last_packet;
  logic              precinct_drop;
  logic              precinct_dropped;
  logic [11:0]       bank_write_enable;
  logic [11:0][7:0]  bank_write_row;
  logic [11:0][31:0] bank_write_data;
  logic              job_valid;
  job_t              job;
  logic              job_ready;
  logic [3:0]        group_release_valid;
  logic [3:0][9:0]   group_release_words;

  cs_ingress u_ingress (.*);
  marker_parser u_parser (.*);
  precinct_header u_header (.*);
  subpacket_splitter u_splitter (.*);

  // settings
  string case_name = "workload";
  string case_folder = "tests/cases/";
  int valid_percent = 100;
  int ready_percent = 100;
  int ready_burst = 0;
  int table_percent = 100;
  int release_delay = 2;
  int release_spread = 0;
  int seed = 1;

  logic [75:0] stream [STREAM_LINES];
  logic [99:0] expect_line [EXPECT_LINES];

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // error bits and drops between two gaps of the stream
  logic [4:0] stretch_status = '0;
  int stretch_drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      stretch_status |= {error_marker, error_truncated, error_header, error_size, error_length};
      stretch_drops += int'(precinct_dropped);
    end
  end

  task automatic check_stretch(logic [7:0] status, int drops);
    if (stretch_status != status[4:0] || stretch_drops != drops) begin
      fail($sformatf("STATUS %02x and %0d drops, model %02x and %0d", stretch_status, stretch_drops, status, drops));
    end
    stretch_status = '0;
    stretch_drops = 0;
  endtask

  // stream source
  bit stream_done = 1'b0;
  int line = 0;

  initial begin
    int gap;
    cs_tvalid = 1'b0;
    cs_tdata = '0;
    cs_tkeep = '0;
    cs_tlast = 1'b0;
    flush = 1'b0;
    wait (rst_n);
    @(posedge clk);
    while (stream[line][75:72] != 4'hF) begin
      if (stream[line][75:72] == 4'h8) begin
        // a gap waits until the stream before it is parsed, then acts
        gap = int'(stream[line][15:0]);
        cs_tvalid <= 1'b0;
        repeat (gap + 400) @(posedge clk);
        check_stretch(stream[line][31:24], int'(stream[line][39:32]));
        if (stream[line][23:16] == 8'd1) begin
          flush <= 1'b1;
          @(posedge clk);
          flush <= 1'b0;
        end
        // the reset moves between clock edges, as a synchronized reset would leave it
        if (stream[line][23:16] == 8'd2) begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end
        repeat (20) @(posedge clk);
        line++;
      end else if ($urandom_range(99) < valid_percent) begin
        cs_tvalid <= 1'b1;
        cs_tdata <= stream[line][63:0];
        cs_tkeep <= stream[line][71:64];
        cs_tlast <= stream[line][72];
        @(posedge clk);
        while (!cs_tready) begin
          @(posedge clk);
        end
        cs_tvalid <= 1'b0;
        line++;
      end else begin
        cs_tvalid <= 1'b0;
        @(posedge clk);
      end
    end
    cs_tvalid <= 1'b0;
    stream_done = 1'b1;
  end

  // dispatch side: jobs taken, the precinct table, words released in order
  int release_due [4][$];
  int release_base [4][$];
  int release_amount [4][$];
  int next_base [4];
  bit live [4][768];
  bit burst_ready = 1'b1;
  int expect_index = 0;
  int jobs_taken = 0;
  int first_accept = -1;
  int last_job = 0;
  int bytes_accepted = 0;

  function automatic int job_words(job_t offered);
    return int'(offered.significance_words) + int'(offered.count_words) + int'(offered.data_words)
           + int'(offered.sign_words);
  endfunction

  task automatic clear_groups();
    for (int k = 0; k < 4; k++) begin
      release_due[k].delete();
      release_base[k].delete();
      release_amount[k].delete();
      next_base[k] = 0;
      for (int w = 0; w < 768; w++) begin
        live[k][w] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      precinct_table_ready <= 1'b0;
      group_release_valid <= '0;
      group_release_words <= '0;
      clear_groups();
    end else begin
      if (ready_burst > 0 && cycle % ready_burst == 0) begin
        burst_ready = $urandom_range(99) < ready_percent;
      end
      job_ready <= (ready_burst > 0) ? burst_ready : $urandom_range(99) < ready_percent;
      precinct_table_ready <= $urandom_range(99) < table_percent;
      for (int k = 0; k < 4; k++) begin
        group_release_valid[k] <= 1'b0;
        if (release_due[k].size() != 0 && release_due[k][0] <= cycle) begin
          group_release_valid[k] <= 1'b1;
          group_release_words[k] <= 10'(release_amount[k][0]);
          for (int w = 0; w < release_amount[k][0]; w++) begin
            live[k][(release_base[k][0] + w) % 768] = 1'b0;
          end
          void'(release_due[k].pop_front());
          void'(release_base[k].pop_front());
          void'(release_amount[k].pop_front());
        end
      end
      if (front_flush) begin
        clear_groups();
      end
    end
  end

  function automatic bit same_job(job_t offered, logic [99:0] record);
    return offered.precinct == record[95:93] && offered.packet == record[92:91]
           && offered.slice_sequence == record[90:83] && offered.slice_index == record[82:67]
           && offered.picture_count == record[66:51] && offered.first_slice == record[50];
  endfunction

  task automatic take_job(job_t offered);
    logic [99:0] record;
    if (int'(offered.base) != next_base[offered.packet]) begin
      fail($sformatf("job base %0d, group pointer %0d", offered.base, next_base[offered.packet]));
    end
    next_base[offered.packet] = (int'(offered.base) + job_words(offered)) % 768;
    release_due[offered.packet].push_back(cycle + release_delay
                                          + ((release_spread > 0) ? $urandom_range(release_spread) : 0));
    release_base[offered.packet].push_back(int'(offered.base));
    release_amount[offered.packet].push_back(job_words(offered));
    for (int w = 0; w < job_words(offered); w++) begin
      live[offered.packet][(int'(offered.base) + w) % 768] = 1'b1;
    end
    // a dropped precinct's jobs may show as any prefix
    forever begin
      record = expect_line[expect_index];
      if (record[99:96] == 4'h1 && same_job(offered, record)) begin
        expect_index += 1 + int'(record[48:40]);
        return;
      end
      if (record[99:96] == 4'h1 && record[49]) begin
        expect_index += 1 + int'(record[48:40]);
        continue;
      end
      fail($sformatf("job %0d of precinct %0d, slice %0d sequence %0d picture %0d first %0d; model line %0d %025x",
                     offered.packet, offered.precinct, offered.slice_index, offered.slice_sequence,
                     offered.picture_count, offered.first_slice, expect_index, record));
      return;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (cs_tvalid && cs_tready) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        bytes_accepted += cs_tlast ? $countones(cs_tkeep) : 8;
      end
      if (job_valid && $isunknown(job)) begin
        fail("job holds an unknown");
      end
      if (job_valid && job_ready) begin
        take_job(job);
        jobs_taken++;
        last_job = cycle;
      end
    end
  end

  // port rules
  logic held = 1'b0;
  job_t held_job;
  bit drop_since_offer = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !front_flush && (!job_valid || job !== held_job)) begin
        fail("job changed while offered");
      end
      held <= job_valid && !job_ready;
      held_job <= job;
      if (precinct_open && drop_since_offer) begin
        fail("precinct opened while a job offered before a drop is held");
      end
      if (job_valid && job_ready || !job_valid || front_flush) begin
        drop_since_offer = 1'b0;
      end
      if (precinct_drop && job_valid && !job_ready) begin
        drop_since_offer = 1'b1;
      end
      for (int bank = 0; bank < 12; bank++) begin
        if (bank_write_enable[bank]) begin
          if ($isunknown(bank_write_data[bank]) || $isunknown(bank_write_row[bank])) begin
            fail($sformatf("bank %0d write holds an unknown", bank));
          end else if (live[bank / 3][3 * int'(bank_write_row[bank]) + bank % 3]) begin
            fail($sformatf("bank %0d row %0d written while an offered job holds it", bank, bank_write_row[bank]));
          end
        end
      end
      if ($countones(bank_write_enable) > 3) begin
        fail("more than three bank writes in one cycle");
      end
      // the header decoder and splitter clocks may follow these registered levels alone
      if ((precinct_strobe || packet_strobe || precinct_close) && !front_busy) begin
        fail("header strobe while front_busy is low");
      end
      if (payload_valid && payload_ready && !splitter_busy && !packet_start) begin
        fail("payload while the splitter is idle");
      end
    end else begin
      held <= 1'b0;
      if (cs_tready) begin
        fail("cs_tready high in reset");
      end
    end
  end

  initial begin
    wait (cycle > 400000);
    $error("watchdog");
    $finish;
  end

  // run
  initial begin
    int quiet_cycles;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("burst=%d", ready_burst));
    void'($value$plusargs("table=%d", table_percent));
    void'($value$plusargs("release=%d", release_delay));
    void'($value$plusargs("spread=%d", release_spread));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < STREAM_LINES; i++) begin
      stream[i] = {4'hF, 72'd0};
    end
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_line[i] = {4'h2, 96'd0};
    end
    $readmemh({case_folder, case_name, ".stream.hex"}, stream);
    $readmemh({case_folder, case_name, ".expect.hex"}, expect_line);
    clear_groups();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (stream_done);
    quiet_cycles = 0;
    while (quiet_cycles < 300) begin
      @(posedge clk);
      if (front_busy || job_valid || release_due[0].size() != 0 || release_due[1].size() != 0
          || release_due[2].size() != 0 || release_due[3].size() != 0) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end

    // every word back in its group
    for (int k = 0; k < 4; k++) begin
      if (u_splitter.free_words[k] != 10'(GROUP_WORDS)) begin
        fail($sformatf("group %0d ends with %0d free words", k, u_splitter.free_words[k]));
      end
    end
    while (expect_line[expect_index][99:96] == 4'h1 && expect_line[expect_index][49]) begin
      expect_index += 1 + int'(expect_line[expect_index][48:40]);
    end
    if (expect_line[expect_index][99:96] != 4'h2) begin
      fail($sformatf("the job at model line %0d never came", expect_index));
    end
    check_stretch(expect_line[expect_index][23:16], int'(expect_line[expect_index][31:24]));
    if (last_job > first_accept && first_accept >= 0) begin
      $display("%0d jobs, %0d bytes in %0d cycles", jobs_taken, bytes_accepted, last_job - first_accept);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
