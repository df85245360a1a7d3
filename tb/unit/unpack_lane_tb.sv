module unpack_lane_tb;
  import xsfe_pkg::*;

  localparam int LANES = 2;
  localparam int MAX_JOBS = 512;
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_GROUPS = 256;

  // run settings
  string test_name;
  int    seed;
  int    grant_percent;
  int    ready_percent;
  int    line_percent;
  int    lanes_used;
  int    failures;
  int    cycle;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane ports
  logic [LANES-1:0]             lane_job_valid;
  job_t                         offer [LANES];
  logic [LANES-1:0]             lane_job_ready;
  logic [LANES-1:0]             lane_job_done;
  logic [LANES-1:0]             lane_abort;
  logic [LANES-1:0]             drop_notice;
  logic                         flush;
  logic [LANES-1:0]             fetch_request;
  logic [LANES-1:0][3:0]        fetch_bank;
  logic [LANES-1:0][7:0]        fetch_row;
  logic [LANES-1:0][1:0]        fetch_stream;
  logic [LANES-1:0]             fetch_grant;
  logic [LANES-1:0]             fetch_return_valid;
  logic [LANES-1:0][1:0]        fetch_return_stream;
  logic [LANES-1:0][31:0]       fetch_return_data;
  logic [LANES-1:0]             count_write_valid;
  logic [LANES-1:0][1:0]        count_write_slot;
  logic [LANES-1:0][1:0]        count_write_packet;
  logic [LANES-1:0][4:0]        count_write_word;
  logic [LANES-1:0][31:0]       count_write_data;
  logic [LANES-1:0]             count_write_grant;
  logic [LANES-1:0]             count_read_valid;
  logic [LANES-1:0][1:0]        count_read_slot;
  logic [LANES-1:0][1:0]        count_read_packet;
  logic [LANES-1:0][4:0]        count_read_word;
  logic [LANES-1:0]             count_read_grant;
  logic [LANES-1:0]             count_read_return_valid;
  logic [LANES-1:0][31:0]       count_read_return_data;
  logic [3:0][3:0][5:0]         progress;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_ready;
  logic [LANES-1:0]             lane_last;
  logic [LANES-1:0][63:0]       lane_data;
  logic [LANES-1:0][15:0]       lane_tag;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             end_of_subpacket;

  // bank groups and line store
  logic [31:0] ring [4][768];
  logic [31:0] line_memory [4][4][32];

  // jobs as generated
  job_t job_record [MAX_JOBS];
  int   job_lane [MAX_JOBS];
  int   job_precinct_number [MAX_JOBS];
  int   job_phase [MAX_JOBS];
  int   job_first_entry [MAX_JOBS];
  int   job_group_count [MAX_JOBS];
  int   job_overrun_index [MAX_JOBS];
  int   job_first_bits [MAX_JOBS][4];
  bit   job_forced_header [MAX_JOBS];
  bit   job_corrupt [MAX_JOBS];
  int   job_counts [MAX_JOBS][MAX_GROUPS];
  bit   job_started [MAX_JOBS];
  bit   job_finished [MAX_JOBS];
  bit   job_cut [MAX_JOBS];
  int   job_load_cycle [MAX_JOBS];
  int   jobs;

  // expected beats, in the order of each lane
  logic [63:0] entry_data [MAX_ENTRIES];
  logic [15:0] entry_tag [MAX_ENTRIES];
  logic        entry_last [MAX_ENTRIES];
  int          entry_job [MAX_ENTRIES];
  int          entries;
  int          lane_entries [LANES][$];
  int          lane_position [LANES];
  int          lane_jobs [LANES][$];
  int          lane_current [LANES];
  int          lane_loaded [LANES];
  int          lane_cut_cycle [LANES];
  bit          resume_owed [LANES];
  int          beats_after_cut [MAX_JOBS];
  int          request_count [LANES];
  int          request_last_cycle [LANES];
  int          request_last_stream [LANES];
  bit          lane_shown_valid [LANES];
  logic [7:0]  lane_shown_sequence [LANES];
  bit          lane_resume [LANES];

  // the line above each job saw, by precinct slot
  int          above_counts [4][MAX_GROUPS];
  int          ring_pointer;
  int          words_written;

  // measurements
  int          first_request_cycle [LANES];
  int          first_group_cycle [LANES];
  int          latency_worst;
  int          load_to_request_worst;
  int          groups_seen [LANES];
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          group_beats;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic       grant_allow;
    logic [3:0] return_valid;
    logic [1:0] return_stream [4];
    logic [31:0] return_data [4];
    logic       write_allow;
    logic       read_allow;
    logic [2:0] read_valid;
    logic [31:0] read_data [3];
    logic       request_seen;
    logic [3:0] held_bank;
    logic [7:0] held_row;
    logic [1:0] held_stream;
    logic       held_valid;
    logic [63:0] held_data;
    logic [15:0] held_tag;
    logic       held_last;

    assign end_of_subpacket[i] = u_lane.end_of_subpacket;

    unpack_lane u_lane (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .lane_job_valid          (lane_job_valid[i]),
      .job                     (offer[i]),
      .lane_job_ready          (lane_job_ready[i]),
      .lane_job_done           (lane_job_done[i]),
      .lane_abort              (lane_abort[i]),
      .drop_notice             (drop_notice[i]),
      .flush                   (flush),
      .fetch_request           (fetch_request[i]),
      .fetch_bank              (fetch_bank[i]),
      .fetch_row               (fetch_row[i]),
      .fetch_stream            (fetch_stream[i]),
      .fetch_grant             (fetch_grant[i]),
      .fetch_return_valid      (fetch_return_valid[i]),
      .fetch_return_stream     (fetch_return_stream[i]),
      .fetch_return_data       (fetch_return_data[i]),
      .count_write_valid       (count_write_valid[i]),
      .count_write_slot        (count_write_slot[i]),
      .count_write_packet      (count_write_packet[i]),
      .count_write_word        (count_write_word[i]),
      .count_write_data        (count_write_data[i]),
      .count_write_grant       (count_write_grant[i]),
      .count_read_valid        (count_read_valid[i]),
      .count_read_slot         (count_read_slot[i]),
      .count_read_packet       (count_read_packet[i]),
      .count_read_word         (count_read_word[i]),
      .count_read_grant        (count_read_grant[i]),
      .count_read_return_valid (count_read_return_valid[i]),
      .count_read_return_data  (count_read_return_data[i]),
      .progress                (progress),
      .lane_valid              (lane_valid[i]),
      .lane_ready              (lane_ready[i]),
      .lane_last               (lane_last[i]),
      .lane_data               (lane_data[i]),
      .lane_tag                (lane_tag[i]),
      .lane_busy               (lane_busy[i])
    );

    // crossbar and banks, with the grant in the request's cycle and the word four cycles later
    assign fetch_grant[i] = fetch_request[i] && grant_allow;
    assign fetch_return_valid[i] = return_valid[3];
    assign fetch_return_stream[i] = return_stream[3];
    assign fetch_return_data[i] = return_data[3];

    always @(posedge clk) begin
      grant_allow <= ($urandom_range(99) < grant_percent);
      write_allow <= ($urandom_range(99) < line_percent);
      read_allow <= ($urandom_range(99) < line_percent);
      if (!rst_n) begin
        return_valid <= '0;
      end else begin
        return_valid <= {return_valid[2:0], fetch_request[i] && fetch_grant[i]};
        for (int s = 3; s > 0; s--) begin
          return_stream[s] <= return_stream[s - 1];
          return_data[s] <= return_data[s - 1];
        end
        return_stream[0] <= fetch_stream[i];
        return_data[0] <= ring[fetch_bank[i] / 3][3 * fetch_row[i] + fetch_bank[i] % 3];
      end
    end

    // line store
    assign count_write_grant[i] = count_write_valid[i] && write_allow;
    assign count_read_grant[i] = count_read_valid[i] && read_allow;
    assign count_read_return_valid[i] = read_valid[2];
    assign count_read_return_data[i] = read_data[2];

    always @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= '0;
      end else begin
        read_valid <= {read_valid[1:0], count_read_valid[i] && count_read_grant[i]};
        read_data[2] <= read_data[1];
        read_data[1] <= read_data[0];
        read_data[0] <= line_memory[count_read_slot[i]][count_read_packet[i]][count_read_word[i]];
        if (count_read_valid[i] && progress[count_read_slot[i]][count_read_packet[i]] <= 6'(count_read_word[i])) begin
          report_failure($sformatf("lane %0d reads word %0d of slot %0d before it is written", i, count_read_word[i],
                                   count_read_slot[i]));
        end
      end
    end

    // a request holds until granted, and a beat until taken
    always @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        request_seen <= 1'b0;
      end else begin
        if (request_seen && (fetch_bank[i] != held_bank || fetch_row[i] != held_row || fetch_stream[i] != held_stream
                             || !fetch_request[i])) begin
          report_failure($sformatf("lane %0d changed or dropped a fetch request before its grant", i));
        end
        request_seen <= fetch_request[i] && !fetch_grant[i];
        held_bank <= fetch_bank[i];
        held_row <= fetch_row[i];
        held_stream <= fetch_stream[i];
        if (held_valid && (!lane_valid[i] || lane_data[i] != held_data || lane_tag[i] != held_tag
                           || lane_last[i] != held_last)) begin
          report_failure($sformatf("lane %0d changed a beat before it was taken", i));
        end
        held_valid <= lane_valid[i] && !lane_ready[i];
        held_data <= lane_data[i];
        held_tag <= lane_tag[i];
        held_last <= lane_last[i];
        if ((lane_valid[i] || fetch_request[i] || count_write_valid[i] || count_read_valid[i]) && !lane_busy[i]) begin
          report_failure($sformatf("lane %0d works with lane_busy low", i));
        end
      end
    end
  end

  function automatic void report_failure(input string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // reference decoding, from the ring as the lane reads it, past a subpacket's end too
  int stream_start [4];
  int stream_bits [4];
  int stream_limit [4];
  int stream_over;
  int stream_totals [4];
  int group_total;

  function automatic int take_bits(input int stream, input int count, input int packet);
    int value;
    value = 0;
    for (int n = 0; n < count; n++) begin
      int word;
      int offset;
      word = (stream_start[stream] + stream_bits[stream] / 32) % 768;
      offset = 31 - stream_bits[stream] % 32;
      value = (value << 1) | int'(ring[packet][word][offset]);
      stream_bits[stream]++;
    end
    if (stream_bits[stream] > stream_limit[stream]) begin
      stream_over = 1;
    end
    return value;
  endfunction

  function automatic void reference_decode(input int job_index, input int slot_above);
    job_t j;
    int group;
    int flag;
    int start;
    j = job_record[job_index];
    start = j.base;
    stream_start[0] = start;
    stream_start[1] = start + j.significance_words;
    stream_start[2] = stream_start[1] + j.count_words;
    stream_start[3] = stream_start[2] + j.data_words;
    stream_limit[0] = 32 * j.significance_words;
    stream_limit[1] = 32 * j.count_words;
    stream_limit[2] = 32 * j.data_words;
    stream_limit[3] = 32 * j.sign_words;
    for (int s = 0; s < 4; s++) begin
      stream_bits[s] = 0;
    end
    job_overrun_index[job_index] = -1;
    job_first_entry[job_index] = entries;
    group = 0;
    flag = 0;
    for (int b = 0; b < j.band_count; b++) begin
      int t;
      bit vertical;
      bit significance;
      t = j.truncation[b];
      vertical = j.vertical[b] && !j.raw;
      significance = j.significance[b] && !j.raw;
      for (int g = 0; g < j.band_groups[b]; g++) begin
        int e;
        int planes;
        int top;
        int predicted;
        int margin;
        logic [3:0][14:0] magnitude;
        logic [3:0] negative;
        logic [63:0] data;
        stream_over = 0;
        top = vertical ? above_counts[slot_above][group] : 0;
        predicted = (top > t) ? top : t;
        margin = predicted - t;
        if (significance && g % 8 == 0) begin
          flag = take_bits(0, 1, j.packet);
        end
        if (j.raw) begin
          int value;
          value = take_bits(1, 4, j.packet);
          e = (value > t) ? value : t;
        end else if (significance && flag == 1) begin
          e = vertical ? predicted : t;
        end else begin
          int unary;
          unary = 0;
          while (unary < 32 && take_bits(1, 1, j.packet) == 1) begin
            unary++;
          end
          if (unary == 32) begin
            unary = 31;
          end
          if (vertical && unary <= 2 * margin) begin
            planes = (unary % 2 == 1) ? margin - (unary + 1) / 2 : margin + unary / 2;
          end else begin
            planes = unary;
          end
          e = t + planes;
          if (e > 15) begin
            e = 15;
          end
        end
        planes = e - t;
        magnitude = '0;
        for (int p = e - 1; p >= t; p--) begin
          int nibble;
          nibble = take_bits(2, 4, j.packet);
          for (int c = 0; c < 4; c++) begin
            magnitude[c][p] = nibble[3 - c];
          end
        end
        negative = '0;
        for (int c = 0; c < 4; c++) begin
          if (magnitude[c] != 0) begin
            negative[c] = take_bits(3, 1, j.packet);
          end
        end
        for (int c = 0; c < 4; c++) begin
          data[16 * c +: 16] = {negative[c], magnitude[c]};
        end
        if (group == 0) begin
          for (int s = 0; s < 4; s++) begin
            job_first_bits[job_index][s] = stream_bits[s];
          end
        end
        if (stream_over && job_overrun_index[job_index] < 0) begin
          job_overrun_index[job_index] = group;
        end
        job_counts[job_index][group] = e;
        entry_data[entries] = data;
        entry_last[entries] = (b == j.band_count - 1) && (g == j.band_groups[b] - 1);
        entry_tag[entries] = {2'b00, job_overrun_index[job_index] >= 0, entry_last[entries],
                              g == j.band_groups[b] - 1, j.precinct[1:0], j.packet, 4'(t), 3'(j.first_band + b)};
        entry_job[entries] = job_index;
        entries++;
        group++;
      end
    end
    job_group_count[job_index] = group;
  endfunction

  // encoder for test packets
  bit bits_out [4][$];

  function automatic void put_bits(input int stream, input int value, input int count);
    for (int n = count - 1; n >= 0; n--) begin
      bits_out[stream].push_back(bit'((value >> n) & 1));
    end
  endfunction

  int band_structure [PACKET_BANDS];
  int structure_bands;
  int structure_first_band;
  int structure_packet;
  int rate_planes;

  function automatic int random_planes(input int limit);
    int planes;
    if (rate_planes > 0) begin
      planes = $urandom_range(2 * rate_planes);
      if ($urandom_range(9) == 0) begin
        planes = planes + $urandom_range(4);
      end
    end else begin
      planes = ($urandom_range(3) == 0) ? $urandom_range(limit) : $urandom_range(3);
    end
    return (planes > limit) ? limit : planes;
  endfunction

  // one job for precinct `number` in the structure of the run, with a damaged length picked by `corrupt`
  function automatic int make_job(input int number, input bit slice_first, input int slice_sequence, input int lane,
                                  input int phase, input int corrupt, input bit all_streams);
    job_t j;
    int index;
    int slot_above;
    int group;
    int words [4];
    bit raw;
    int total_words;
    index = jobs;
    jobs++;
    j = '0;
    j.precinct = 3'(number);
    j.packet = 2'(structure_packet);
    j.band_count = 3'(structure_bands);
    j.first_band = 3'(structure_first_band);
    raw = !all_streams && ($urandom_range(9) == 0);
    j.raw = raw;
    for (int b = 0; b < structure_bands; b++) begin
      j.band_groups[b] = 9'(band_structure[b]);
      j.truncation[b] = 4'((rate_planes > 0) ? $urandom_range(4) : $urandom_range(12));
      j.vertical[b] = !slice_first && ($urandom_range(3) != 0);
      j.significance[b] = all_streams || ($urandom_range(2) != 0);
    end
    j.slice_sequence = 8'(slice_sequence);
    j.slice_index = 16'($urandom);
    j.picture_count = 16'($urandom);
    j.first_slice = 1'($urandom);
    slot_above = (number + 3) % 4;
    for (int s = 0; s < 4; s++) begin
      bits_out[s].delete();
    end

    group = 0;
    for (int b = 0; b < structure_bands; b++) begin
      int t;
      bit vertical;
      bit significance;
      int counts [8];
      t = j.truncation[b];
      vertical = j.vertical[b] && !raw;
      significance = j.significance[b] && !raw;
      for (int first = 0; first < band_structure[b]; first += 8) begin
        int size;
        bit flat;
        int predicted [8];
        size = (band_structure[b] - first < 8) ? band_structure[b] - first : 8;
        flat = significance && ($urandom_range(2) == 0);
        for (int g = 0; g < size; g++) begin
          int top;
          top = vertical ? above_counts[slot_above][group + g] : 0;
          predicted[g] = (top > t) ? top : t;
          if (flat) begin
            counts[g] = predicted[g];
          end else if (vertical && $urandom_range(1) == 0) begin
            int shift;
            shift = int'($urandom_range(2)) - 1;
            counts[g] = predicted[g] + shift;
            if (counts[g] < t) begin
              counts[g] = t;
            end
            if (counts[g] > 15) begin
              counts[g] = 15;
            end
          end else begin
            counts[g] = t + random_planes(15 - t);
          end
        end
        if (significance) begin
          bit all_predicted;
          all_predicted = 1'b1;
          for (int g = 0; g < size; g++) begin
            if (counts[g] != predicted[g]) begin
              all_predicted = 1'b0;
            end
          end
          put_bits(0, (all_predicted && ($urandom_range(3) != 0)) ? 1 : 0, 1);
        end
        for (int g = 0; g < size; g++) begin
          int e;
          int margin;
          int difference;
          int unary;
          logic [3:0][14:0] magnitude;
          e = counts[g];
          margin = predicted[g] - t;
          if (raw) begin
            put_bits(1, e, 4);
          end else if (!(significance && bits_out[0][bits_out[0].size() - 1] == 1'b1)) begin
            if (vertical) begin
              difference = e - predicted[g];
              if (difference < 0) begin
                unary = -2 * difference - 1;
              end else if (difference <= margin) begin
                unary = 2 * difference;
              end else begin
                unary = difference + margin;
              end
            end else begin
              unary = e - t;
            end
            put_bits(1, (1 << unary) - 1, unary);
            put_bits(1, 0, 1);
          end
          for (int c = 0; c < 4; c++) begin
            magnitude[c] = '0;
            if ($urandom_range(4) < ((rate_planes > 0) ? 3 : 2)) begin
              magnitude[c] = 15'($urandom) & ~(15'h7fff << e) & (15'h7fff << t);
            end
          end
          for (int p = e - 1; p >= t; p--) begin
            for (int c = 0; c < 4; c++) begin
              put_bits(2, int'(magnitude[c][p]), 1);
            end
          end
          for (int c = 0; c < 4; c++) begin
            if (magnitude[c] != 0) begin
              put_bits(3, $urandom_range(1), 1);
            end
          end
        end
        group += size;
      end
    end

    // subpackets into the ring, each from a new word and padded with zeros
    total_words = 0;
    for (int s = 0; s < 4; s++) begin
      words[s] = (bits_out[s].size() + 31) / 32;
      if (all_streams && words[s] == 0) begin
        words[s] = 1;
      end
      if (corrupt == 0 && $urandom_range(15) == 0) begin
        words[s] = words[s] + 1;
      end
      total_words += words[s];
    end
    words_written += total_words;
    if (words_written > 760) begin
      report_failure("bench: the jobs of this run do not fit the group's ring");
    end
    j.base = 10'(ring_pointer);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < words[s]; w++) begin
        logic [31:0] value;
        value = '0;
        for (int n = 0; n < 32; n++) begin
          if (32 * w + n < bits_out[s].size()) begin
            value[31 - n] = bits_out[s][32 * w + n];
          end
        end
        ring[structure_packet][ring_pointer] = value;
        ring_pointer = (ring_pointer + 1) % 768;
      end
    end

    // damaged lengths that keep the packet's size
    if (corrupt == 1 && words[1] > 1) begin
      words[1]--;
      words[2]++;
    end else if (corrupt == 2 && words[3] > 1) begin
      words[3]--;
      words[0]++;
    end else if (corrupt == 3 && words[2] > 1) begin
      words[2]--;
      words[3]++;
    end
    j.significance_words = 9'(words[0]);
    j.count_words = 9'(words[1]);
    j.data_words = 9'(words[2]);
    j.sign_words = 9'(words[3]);

    job_record[index] = j;
    job_lane[index] = lane;
    job_phase[index] = phase;
    job_precinct_number[index] = number;
    reference_decode(index, slot_above);

    job_corrupt[index] = corrupt != 0;
    for (int g = 0; g < job_group_count[index]; g++) begin
      above_counts[number % 4][g] = job_counts[index][g];
    end
    return index;
  endfunction

  // expected beats of each lane, with header beats where the slice changes
  function automatic void expect_job(input int index, input bit forced_header);
    int lane;
    job_t j;
    lane = job_lane[index];
    j = job_record[index];
    if (forced_header || !lane_shown_valid[lane] || lane_shown_sequence[lane] != j.slice_sequence) begin
      entry_data[entries] = {31'd0, j.first_slice, j.picture_count, j.slice_index};
      entry_tag[entries] = {1'b1, lane_resume[lane], 3'b000, j.precinct[1:0], j.packet, 7'd0};
      entry_last[entries] = 1'b0;
      entry_job[entries] = index;
      lane_entries[lane].push_back(entries);
      entries++;
      lane_shown_valid[lane] = 1'b1;
      lane_shown_sequence[lane] = j.slice_sequence;
      lane_resume[lane] = 1'b0;
    end
    for (int n = 0; n < job_group_count[index]; n++) begin
      lane_entries[lane].push_back(job_first_entry[index] + n);
    end
    lane_jobs[lane].push_back(index);
  endfunction

  // scoreboard
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_valid[i] && lane_ready[i]) begin
          int e;
          bit matched;
          logic [15:0] expected_tag;
          matched = 1'b0;
          while (!matched) begin
            if (lane_position[i] >= lane_entries[i].size()) begin
              report_failure($sformatf("lane %0d gives beat %h tag %h past the expected ones", i, lane_data[i],
                                       lane_tag[i]));
              break;
            end
            e = lane_entries[i][lane_position[i]];
            expected_tag = entry_tag[e];
            if (expected_tag[15]) begin
              expected_tag[14] = job_cut[entry_job[e]] ? lane_tag[i][14] : resume_owed[i];
            end
            if (expected_tag == lane_tag[i] && entry_last[e] == lane_last[i] && entry_data[e] == lane_data[i]) begin
              matched = 1'b1;
              if (lane_tag[i][15] && lane_tag[i][14]) begin
                resume_owed[i] = 1'b0;
              end
              lane_position[i]++;
              if (job_cut[entry_job[e]]) begin
                beats_after_cut[entry_job[e]]++;
                if (beats_after_cut[entry_job[e]] > 2) begin
                  report_failure($sformatf("lane %0d gives more of dropped job %0d than its output registers held", i,
                                           entry_job[e]));
                end
              end
            end else if (job_cut[entry_job[e]]) begin
              // the rest of a dropped job never comes
              while (lane_position[i] < lane_entries[i].size()
                     && entry_job[lane_entries[i][lane_position[i]]] == entry_job[e]) begin
                lane_position[i]++;
              end
            end else begin
              report_failure($sformatf("lane %0d beat %h tag %h last %0d, expected %h tag %h last %0d (job %0d)", i,
                                       lane_data[i], lane_tag[i], lane_last[i], entry_data[e], entry_tag[e],
                                       entry_last[e], entry_job[e]));
              lane_position[i]++;
              matched = 1'b1;
            end
          end
          if (!lane_tag[i][15]) begin
            groups_seen[i]++;
            group_beats++;
            if (first_beat_cycle < 0) begin
              first_beat_cycle = cycle;
            end
            last_beat_cycle = cycle;
          end
        end
      end
    end
  end

  // dispatch, with precinct N only once precinct N-1 has started and precinct N-3 is done
  int abort_after [LANES];
  int abort_chance;
  int flush_at;
  bit flushed;

  // one request for each non-empty subpacket, and a second one for data of more than one word
  function automatic int job_first_requests(input int index);
    return int'(job_record[index].significance_words != 0) + int'(job_record[index].count_words != 0)
           + int'(job_record[index].data_words != 0) + int'(job_record[index].data_words > 1)
           + int'(job_record[index].sign_words != 0);
  endfunction

  function automatic bit precinct_started(input int phase, input int number);
    for (int n = 0; n < jobs; n++) begin
      if (job_phase[n] == phase && job_precinct_number[n] == number && !job_started[n] && !job_cut[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit precinct_done(input int phase, input int number);
    for (int n = 0; n < jobs; n++) begin
      if (job_phase[n] == phase && job_precinct_number[n] == number && !job_finished[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_job_valid <= '0;
      lane_abort <= '0;
      drop_notice <= '0;
      flush <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        lane_current[i] = -1;
        lane_loaded[i] = -1;
        lane_cut_cycle[i] = -10;
        resume_owed[i] = 1'b0;
      end
    end else begin
      lane_abort <= '0;
      drop_notice <= '0;
      flush <= 1'b0;
      // line store writes, checked against the reference counts
      for (int i = 0; i < LANES; i++) begin
        if (count_write_valid[i] && count_write_grant[i]) begin
          int job_index;
          int base_group;
          job_index = lane_loaded[i];
          if (progress[count_write_slot[i]][count_write_packet[i]] != 6'(count_write_word[i])) begin
            report_failure($sformatf("lane %0d writes count word %0d out of order", i, count_write_word[i]));
          end
          if (job_index < 0) begin
            report_failure($sformatf("lane %0d writes counts without a job", i));
          end else begin
            base_group = 8 * count_write_word[i];
            for (int n = 0; n < 8; n++) begin
              if (base_group + n < job_group_count[job_index]
                  && count_write_data[i][4 * n +: 4] != 4'(job_counts[job_index][base_group + n])) begin
                report_failure($sformatf("lane %0d count of group %0d is %0d, expected %0d", i, base_group + n,
                                         count_write_data[i][4 * n +: 4], job_counts[job_index][base_group + n]));
              end
            end
          end
          line_memory[count_write_slot[i]][count_write_packet[i]][count_write_word[i]] = count_write_data[i];
          progress[count_write_slot[i]][count_write_packet[i]] <= progress[count_write_slot[i]][count_write_packet[i]]
                                                                  + 6'd1;
        end
      end

      for (int i = 0; i < LANES; i++) begin
        lane_ready[i] <= ($urandom_range(99) < ready_percent);

        // checks on the job held in this cycle, ahead of a load at this edge
        if (fetch_request[i] && lane_loaded[i] >= 0 && fetch_bank[i] / 3 != job_record[lane_loaded[i]].packet) begin
          report_failure($sformatf("lane %0d fetches bank %0d outside its group", i, fetch_bank[i]));
        end
        if (end_of_subpacket[i] && lane_loaded[i] >= 0 && job_overrun_index[lane_loaded[i]] < 0) begin
          report_failure($sformatf("lane %0d set end_of_subpacket on a well-formed packet", i));
        end

        // a job that ends as its drop arrives is reported done, and dispatch counts it once either way
        if (lane_job_done[i]) begin
          if (lane_current[i] >= 0) begin
            job_finished[lane_current[i]] = 1'b1;
            lane_current[i] = -1;
          end else if (lane_cut_cycle[i] != cycle - 1) begin
            report_failure($sformatf("lane %0d reports a job done that it does not hold", i));
          end
        end

        // job taken
        if (lane_job_valid[i] && lane_job_ready[i] && !flush) begin
          int index;
          index = lane_jobs[i][0];
          lane_jobs[i].pop_front();
          lane_current[i] = index;
          lane_loaded[i] = index;
          job_started[index] = 1'b1;
          job_load_cycle[index] = cycle;
          progress[job_precinct_number[index] % 4][structure_packet] <= '0;
          first_request_cycle[i] = -1;
          first_group_cycle[i] = -1;
          request_count[i] = 0;
          abort_after[i] = ($urandom_range(99) < abort_chance) ? 1 + $urandom_range(job_group_count[index]) : -1;
        end

        // the first requests go out on consecutive cycles, in order of use, with the second data word before the signs
        if (lane_current[i] >= 0 && fetch_request[i] && request_count[i] < job_first_requests(lane_current[i])) begin
          if (request_count[i] > 0 && grant_percent == 100
              && (request_last_cycle[i] != cycle - 1 || request_last_stream[i] > int'(fetch_stream[i])
                  || (request_last_stream[i] == int'(fetch_stream[i]) && fetch_stream[i] != STREAM_DATA))) begin
            report_failure($sformatf("lane %0d asks for stream %0d out of order at the start of job %0d", i,
                                     fetch_stream[i], lane_current[i]));
          end
          if (fetch_grant[i]) begin
            request_count[i]++;
            request_last_cycle[i] = cycle;
            request_last_stream[i] = fetch_stream[i];
          end
        end

        // fetch latency from the first request to the first group on the port
        if (lane_current[i] >= 0) begin
          if (fetch_request[i] && first_request_cycle[i] < 0) begin
            first_request_cycle[i] = cycle;
            if (cycle - job_load_cycle[lane_current[i]] > load_to_request_worst) begin
              load_to_request_worst = cycle - job_load_cycle[lane_current[i]];
            end
          end
          if (lane_valid[i] && !lane_tag[i][15] && first_group_cycle[i] < 0) begin
            first_group_cycle[i] = cycle;
            if (test_name == "latency") begin
              $display("job %0d: load %0d, first request %0d, first group %0d, first group bits %0d %0d %0d %0d",
                       lane_current[i], job_load_cycle[lane_current[i]], first_request_cycle[i], cycle,
                       job_first_bits[lane_current[i]][0], job_first_bits[lane_current[i]][1],
                       job_first_bits[lane_current[i]][2], job_first_bits[lane_current[i]][3]);
            end
            // the budget holds when the first group takes its bits from the first word of each subpacket
            if (cycle - first_request_cycle[i] > latency_worst && job_first_bits[lane_current[i]][0] <= 32
                && job_first_bits[lane_current[i]][1] <= 32 && job_first_bits[lane_current[i]][2] <= 32
                && job_first_bits[lane_current[i]][3] <= 32) begin
              latency_worst = cycle - first_request_cycle[i];
            end
          end
        end

        // a job dropped after some of its groups were taken
        if (lane_current[i] >= 0 && abort_after[i] > 0 && groups_seen[i] > 0 && lane_valid[i] && lane_ready[i]
            && !lane_tag[i][15] && $urandom_range(3) == 0) begin
          abort_after[i]--;
          if (abort_after[i] == 0) begin
            lane_abort[i] <= 1'b1;
            drop_notice[i] <= 1'b1;
            resume_owed[i] = 1'b1;
            lane_cut_cycle[i] = cycle;
            job_cut[lane_current[i]] = 1'b1;
            job_finished[lane_current[i]] = 1'b1;
            lane_current[i] = -1;
          end
        end
      end

      // a flush drops every job of the first phase
      if (flush_at > 0 && cycle == flush_at) begin
        flush <= 1'b1;
        drop_notice <= '1;
        flushed = 1'b1;
        for (int n = 0; n < jobs; n++) begin
          if (job_phase[n] == 0) begin
            job_cut[n] = 1'b1;
            job_finished[n] = 1'b1;
          end
        end
        for (int i = 0; i < LANES; i++) begin
          lane_current[i] = -1;
          lane_cut_cycle[i] = cycle;
          resume_owed[i] = 1'b1;
          while (lane_jobs[i].size() > 0 && job_phase[lane_jobs[i][0]] == 0) begin
            lane_jobs[i].pop_front();
          end
        end
      end

      for (int i = 0; i < LANES; i++) begin
        bit offer_now;
        offer_now = 1'b0;
        if (lane_current[i] < 0 && lane_jobs[i].size() > 0 && !(lane_job_valid[i] && lane_job_ready[i])) begin
          int index;
          index = lane_jobs[i][0];
          offer_now = (job_phase[index] == 0 || flushed)
                      && (job_precinct_number[index] < 1 || precinct_started(job_phase[index],
                                                                             job_precinct_number[index] - 1))
                      && (job_precinct_number[index] < 3 || precinct_done(job_phase[index],
                                                                          job_precinct_number[index] - 3));
          offer[i] <= job_record[index];
        end
        lane_job_valid[i] <= offer_now;
      end
    end
  end

  // a run of precincts in the structure of the run, alternating over the lanes in use
  function automatic void make_run(input int count, input int phase, input int corrupt_percent,
                                   input bit all_streams, input bit forced_first);
    int slice_sequence;
    int slice_left;
    int number;
    bit first_of_slice;
    slice_sequence = (phase == 0) ? 0 : 100;
    slice_left = 0;
    // a run ends early once the group's ring is nearly full, since every job stays in place until the end
    for (number = 0; number < count && words_written < 560; number++) begin
      int index;
      int corrupt;
      int lane;
      if (slice_left == 0) begin
        slice_sequence++;
        slice_left = 1 + $urandom_range(5);
        first_of_slice = 1'b1;
      end else begin
        first_of_slice = 1'b0;
      end
      slice_left--;
      corrupt = ($urandom_range(99) < corrupt_percent) ? 1 + $urandom_range(2) : 0;
      lane = number % lanes_used;
      index = make_job(number, first_of_slice, slice_sequence, lane, phase, corrupt, all_streams);
      job_forced_header[index] = forced_first && number < lanes_used;
      // an abort drops the rest of its slice, so every job starts a new slice in runs with aborts
      if (abort_chance > 0) begin
        slice_left = 0;
      end
    end
  endfunction

  // expected beats once every job is in the ring, since a damaged job reads on into the words of later ones
  function automatic void finish_setup();
    entries = 0;
    group_total = 0;
    for (int stream = 0; stream < 4; stream++) begin
      stream_totals[stream] = 0;
    end
    for (int index = 0; index < jobs; index++) begin
      int number;
      number = job_precinct_number[index];
      reference_decode(index, (number + 3) % 4);
      for (int stream = 0; stream < 4; stream++) begin
        stream_totals[stream] += stream_bits[stream];
      end
      group_total += job_group_count[index];
      for (int g = 0; g < job_group_count[index]; g++) begin
        above_counts[number % 4][g] = job_counts[index][g];
      end
      if (!job_corrupt[index] && job_overrun_index[index] >= 0 && (number == 0 || !job_corrupt[index - 1])) begin
        report_failure($sformatf("bench: job %0d overruns without damage", index));
      end
      expect_job(index, job_forced_header[index]);
    end
  endfunction

  function automatic void choose_structure(input int groups_each, input int bands);
    structure_bands = bands;
    structure_first_band = (bands > 1) ? 0 : $urandom_range(7);
    structure_packet = $urandom_range(3);
    for (int b = 0; b < PACKET_BANDS; b++) begin
      band_structure[b] = 0;
    end
    for (int b = 0; b < bands; b++) begin
      band_structure[b] = (groups_each > 0) ? groups_each : 1 + $urandom_range(40);
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    failures = 0;
    jobs = 0;
    entries = 0;
    ring_pointer = 700;
    words_written = 0;
    grant_percent = 100;
    ready_percent = 100;
    line_percent = 100;
    lanes_used = 2;
    abort_chance = 0;
    flush_at = 0;
    flushed = 1'b0;
    rate_planes = 0;
    latency_worst = 0;
    load_to_request_worst = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    group_beats = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_position[i] = 0;
      lane_shown_valid[i] = 1'b0;
      lane_resume[i] = 1'b0;
      groups_seen[i] = 0;
      lane_ready[i] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 768; w++) begin
        ring[k][w] = $urandom;
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < MAX_GROUPS; g++) begin
        above_counts[s][g] = 0;
      end
    end
    progress = '0;
    rst_n = 1'b0;

    case (test_name)
      "latency": begin
        lanes_used = 1;
        choose_structure(4, 2);
        make_run(6, 0, 0, 1'b1, 1'b0);
      end
      "throughput": begin
        lanes_used = 1;
        rate_planes = 2;
        choose_structure(64, 4);
        make_run(6, 0, 0, 1'b0, 1'b0);
      end
      "random": begin
        grant_percent = 70;
        ready_percent = 80;
        line_percent = 60;
        choose_structure(0, 1 + $urandom_range(4));
        make_run(40, 0, 0, 1'b0, 1'b0);
      end
      "backpressure": begin
        grant_percent = 50;
        ready_percent = 25;
        line_percent = 40;
        choose_structure(0, 1 + $urandom_range(4));
        make_run(30, 0, 0, 1'b0, 1'b0);
      end
      "overrun": begin
        grant_percent = 80;
        ready_percent = 80;
        choose_structure(0, 1 + $urandom_range(4));
        make_run(30, 0, 40, 1'b0, 1'b0);
      end
      "abort": begin
        grant_percent = 80;
        ready_percent = 70;
        abort_chance = 50;
        choose_structure(0, 1 + $urandom_range(4));
        for (int i = 0; i < LANES; i++) begin
          lane_resume[i] = 1'b0;
        end
        make_run(30, 0, 0, 1'b0, 1'b0);
      end
      "flush": begin
        grant_percent = 80;
        ready_percent = 70;
        choose_structure(0, 1 + $urandom_range(4));
        make_run(12, 0, 20, 1'b0, 1'b0);
        for (int i = 0; i < LANES; i++) begin
          lane_resume[i] = 1'b1;
        end
        make_run(12, 1, 0, 1'b0, 1'b1);
        flush_at = 150 + $urandom_range(200);
      end
      default: begin
        $display("unknown test %s", test_name);
        $finish;
      end
    endcase

    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    finish_setup();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // run until every job is finished and every lane is quiet
    fork
      begin
        bit quiet;
        quiet = 1'b0;
        while (!quiet) begin
          @(posedge clk);
          quiet = 1'b1;
          for (int n = 0; n < jobs; n++) begin
            if (!job_finished[n]) begin
              quiet = 1'b0;
            end
          end
          for (int i = 0; i < LANES; i++) begin
            if (lane_valid[i] || lane_busy[i]) begin
              quiet = 1'b0;
            end
          end
        end
        repeat (10) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        report_failure("watchdog: the run did not finish");
      end
    join_any

    for (int i = 0; i < LANES; i++) begin
      while (lane_position[i] < lane_entries[i].size()
             && job_cut[entry_job[lane_entries[i][lane_position[i]]]]) begin
        lane_position[i]++;
      end
      if (lane_position[i] != lane_entries[i].size()) begin
        report_failure($sformatf("lane %0d gave %0d of %0d expected beats", i, lane_position[i],
                                 lane_entries[i].size()));
      end
    end

    $display("jobs %0d, group beats %0d, cycles %0d", jobs, group_beats, cycle);
    if (test_name == "latency") begin
      $display("load to first request: %0d cycles, first request to first group: %0d cycles", load_to_request_worst,
               latency_worst);
      if (load_to_request_worst > 1 || latency_worst > 9) begin
        report_failure("fetch latency above its budget");
      end
    end
    if (test_name == "throughput") begin
      real rate;
      rate = real'(group_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("bits a group: significance %0.2f, count %0.2f, data %0.2f, sign %0.2f",
               real'(stream_totals[0]) / group_total, real'(stream_totals[1]) / group_total,
               real'(stream_totals[2]) / group_total, real'(stream_totals[3]) / group_total);
      $display("groups per cycle %0.3f", rate);
      if (rate < 0.75) begin
        report_failure("throughput below 0.75 groups a cycle");
      end
    end
    if (failures == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d failures", test_name, failures);
    end
  end

endmodule
