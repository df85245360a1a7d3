module unpack_lane
  import xsfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lane_job_valid,
  input  job_t                 job,
  output logic                 lane_job_ready,
  output logic                 lane_job_done,
  input  logic                 lane_abort,
  input  logic                 drop_notice,
  input  logic                 flush,

  output logic                 fetch_request,
  output logic [3:0]           fetch_bank,
  output logic [7:0]           fetch_row,
  output logic [1:0]           fetch_stream,
  input  logic                 fetch_grant,
  input  logic                 fetch_return_valid,
  input  logic [1:0]           fetch_return_stream,
  input  logic [31:0]          fetch_return_data,

  output logic                 count_write_valid,
  output logic [1:0]           count_write_slot,
  output logic [1:0]           count_write_packet,
  output logic [4:0]           count_write_word,
  output logic [31:0]          count_write_data,
  input  logic                 count_write_grant,
  output logic                 count_read_valid,
  output logic [1:0]           count_read_slot,
  output logic [1:0]           count_read_packet,
  output logic [4:0]           count_read_word,
  input  logic                 count_read_grant,
  input  logic                 count_read_return_valid,
  input  logic [31:0]          count_read_return_data,
  input  logic [3:0][3:0][5:0] progress,

  output logic                 lane_valid,
  input  logic                 lane_ready,
  output logic                 lane_last,
  output logic [63:0]          lane_data,
  output logic [15:0]          lane_tag,
  output logic                 lane_busy
);

  localparam int STREAMS = 4;
  localparam int SIGNIFICANCE_SLOTS = 2;
  localparam int COUNT_SLOTS = 3;
  localparam int DATA_SLOTS = 4;
  localparam int SIGN_SLOTS = 2;

  // a word is held as its row and its bank within the group, and only the starts of a job are divided by three
  function automatic logic [9:0] word_position(input logic [9:0] word);
    return {8'(word / 10'd3), 2'(word % 10'd3)};
  endfunction

  function automatic logic [9:0] next_position(input logic [9:0] position);
    if (position[1:0] == 2'd2) begin
      return {position[9:2] + 8'd1, 2'd0};
    end
    return {position[9:2], position[1:0] + 2'd1};
  endfunction

  function automatic logic [9:0] position_sum(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                              input logic [9:0] d);
    logic [3:0] offset;
    logic [1:0] carry;
    logic [7:0] row;
    offset = 4'(a[1:0]) + 4'(b[1:0]) + 4'(c[1:0]) + 4'(d[1:0]);
    carry = (offset >= 4'd6) ? 2'd2 : (offset >= 4'd3) ? 2'd1 : 2'd0;
    row = a[9:2] + b[9:2] + c[9:2] + d[9:2] + 8'(carry);
    return {row, 2'(offset - 4'(carry) * 4'd3)};
  endfunction

  (* keep *) logic fetch_stall;

  logic                         skid_valid;
  logic                         end_of_subpacket;

  logic                         load;
  logic                         abort;
  logic                         job_active;
  logic                         job_active_next;

  logic [1:0]                   job_precinct;
  logic [1:0]                   job_packet;
  logic                         job_raw;
  logic [2:0]                   job_band_count;
  logic [PACKET_BANDS-1:0][8:0] job_band_groups;
  logic [PACKET_BANDS-1:0][3:0] job_truncation;
  logic [PACKET_BANDS-1:0]      job_vertical;
  logic [PACKET_BANDS-1:0]      job_significance;
  logic [7:0]                   job_slice_sequence;
  logic [15:0]                  job_slice_index;
  logic [15:0]                  job_picture_count;
  logic                         job_first_slice;

  logic [STREAMS-1:0][8:0]      job_words;
  logic [STREAMS-1:0]           job_nonempty;
  logic [STREAMS-1:0]           job_first_stream;
  logic [1:0]                   job_first_index;
  logic [9:0]                   job_base_position;
  logic [9:0]                   job_first_length;

  logic                         starting;
  logic [STREAMS-1:0]           first_stream;
  logic [9:0]                   base_position;
  logic [2:0][9:0]              length_position;
  logic [STREAMS-1:0][9:0]      start_position;
  logic [STREAMS-1:0][9:0]      position;
  logic [9:0]                   first_length;
  logic [9:0]                   second_start;
  logic [9:0]                   request_position;
  logic [STREAMS-1:0]           second_stream;
  logic [STREAMS-1:0]           job_later_streams;
  logic [STREAMS-1:0]           job_second_stream;
  logic [STREAMS-1:0][8:0]      words_left;
  logic [STREAMS-1:0]           words_some;
  logic [STREAMS-1:0]           words_many;
  logic [STREAMS-1:0]           words_remain;
  logic [3:0]                   job_bank_base;
  logic [STREAMS-1:0][2:0]      outstanding;
  logic [STREAMS-1:0][2:0]      outstanding_next;
  logic [STREAMS-1:0][2:0]      outstanding_now;
  logic [STREAMS-1:0][8:0]      words_now;
  logic [STREAMS-1:0][9:0]      position_now;
  logic [STREAMS-1:0]           step;
  logic                         issued;
  logic [1:0]                   issued_stream;
  logic [STREAMS-1:0][2:0]      words_held;
  logic [STREAMS-1:0][3:0]      fill;
  logic [STREAMS-1:0][3:0]      slots;
  logic [STREAMS-1:0]           stream_open;
  logic [STREAMS-1:0]           lack;
  logic [STREAMS-1:0]           starved;
  logic [STREAMS-1:0]           starved_before;
  logic [STREAMS-1:0]           wanted;
  logic [STREAMS-1:0]           urgent;
  logic [1:0]                   chosen;
  logic                         request_load;
  logic                         first_load;
  logic                         fetch_request_next;
  logic                         fetches_idle;
  logic                         lane_job_ready_next;
  logic [STREAMS-1:0]           push;
  logic                         buffer_clear;

  logic                         significance_view;
  logic [4:0]                   significance_pointer;
  logic [1:0]                   significance_held;
  logic [3:0]                   count_view;
  logic [2:0][31:0]             count_words;
  logic [4:0]                   count_pointer;
  logic [1:0]                   count_held;
  logic [6:0]                   count_total;
  logic [59:0]                  data_view;
  logic [4:0]                   data_pointer;
  logic [2:0]                   data_held;
  logic [2:0]                   data_arrived;
  logic [3:0]                   sign_view;
  logic [4:0]                   sign_pointer;
  logic [1:0]                   sign_held;
  logic [2:0]                   sign_arrived;

  logic                         counting;
  logic [2:0]                   band;
  logic [8:0]                   band_remaining;
  logic                         final_band;
  logic [2:0]                   significance_position;
  logic [7:0]                   group;
  logic [7:0]                   group_next;
  logic                         significance_flag;
  logic [7:0][8:0]              band_groups;
  logic [7:0][3:0]              truncation_table;
  logic [7:0]                   vertical_table;
  logic [7:0]                   significance_table;
  logic [3:0]                   band_truncation;
  logic [2:0]                   band_index;
  logic                         band_vertical;
  logic                         band_significance;
  logic                         significance_start;
  logic                         significance_ready;
  logic                         flag;
  logic                         coded;
  logic [3:0]                   top;
  logic [3:0]                   planes;
  logic                         count_ready;
  logic                         top_ready;
  logic                         word_complete;
  logic                         write_ready;
  logic                         line_end;
  logic                         count_advance;

  logic                         data_stage_valid;
  logic [3:0]                   data_stage_e;
  logic [3:0]                   data_stage_planes;
  logic [3:0]                   data_stage_truncation;
  logic [2:0]                   data_stage_band;
  logic                         data_stage_line_end;
  logic                         data_stage_last;
  logic [7:0]                   data_stage_group;
  logic [7:0]                   data_total;
  logic                         data_ready;
  logic                         data_advance;
  logic [14:0]                  plane_mask;
  logic [14:0]                  coded_planes;
  logic [3:0][14:0]             column;
  logic [3:0][14:0]             magnitude;
  logic [3:0]                   nonzero;

  logic                         sign_stage_valid;
  logic [3:0][14:0]             sign_stage_magnitude;
  logic [3:0]                   sign_stage_nonzero;
  logic [3:0]                   sign_stage_truncation;
  logic [2:0]                   sign_stage_band;
  logic                         sign_stage_line_end;
  logic                         sign_stage_last;
  logic [7:0]                   sign_stage_group;
  logic [2:0]                   sign_count;
  logic [6:0]                   sign_total;
  logic [2:0]                   sign_room;
  logic [4:0]                   sign_fits;
  logic                         sign_ready;
  logic                         sign_advance;
  logic [3:0]                   sign;
  logic                         overrun;
  logic                         decoded;

  logic                         detect;
  logic [7:0]                   detect_group;
  logic                         detect_earlier;
  logic [2:0]                   earlier;
  logic [7:0]                   overrun_group;

  logic                         header_pending;
  logic                         header_push;
  logic                         shown_valid;
  logic [7:0]                   shown_sequence;
  logic                         resume_pending;

  logic                         beat_valid;
  logic [63:0]                  beat_data;
  logic [15:0]                  beat_tag;
  logic                         beat_last;
  logic                         lane_valid_next;
  logic                         skid_valid_next;
  logic                         skid_drop;
  logic                         skid_move;
  logic [63:0]                  skid_data;
  logic [15:0]                  skid_tag;
  logic                         skid_last;

  logic                         entry_valid;
  logic                         entry_complete;
  logic                         entry_write;
  logic [31:0]                  counts;
  logic [31:0]                  counts_with_new;
  logic                         count_write_valid_next;

  logic                         top_needed;
  logic [1:0]                   top_held;
  logic [1:0]                   top_claimed;
  logic [1:0][31:0]             top_word;
  logic [31:0]                  top_word_next;
  logic [2:0][31:0]             top_filled;
  logic [5:0]                   top_request_word;
  logic [5:0]                   above_progress;
  logic [1:0]                   above_slot;
  logic                         top_pop;
  logic                         top_push;
  logic                         read_load;
  logic                         count_read_valid_next;
  logic [2:0]                   reads_in_flight;
  logic [2:0]                   reads_in_flight_next;

  // one named net with a single driver, so that the b0 stepping can add an input to it
  assign fetch_stall = skid_valid;

  // job load and drop
  assign load = lane_job_valid && lane_job_ready && !flush;
  assign abort = job_active && (lane_abort || flush);

  assign job_words = {job.sign_words, job.data_words, job.count_words, job.significance_words};

  always_comb begin
    for (int x = 0; x < STREAMS; x++) begin
      job_nonempty[x] = job_words[x] != 9'd0;
    end
    job_first_stream = job_nonempty & ~(job_nonempty - 4'd1);
    job_later_streams = job_nonempty & ~job_first_stream;
    job_second_stream = job_later_streams & ~(job_later_streams - 4'd1);
    job_first_index = 2'd0;
    for (int x = STREAMS - 1; x >= 0; x--) begin
      if (job_first_stream[x]) begin
        job_first_index = 2'(x);
      end
    end
    if (job_first_stream[0]) begin
      job_first_length = word_position({1'b0, job.significance_words});
    end else if (job_first_stream[1]) begin
      job_first_length = word_position({1'b0, job.count_words});
    end else begin
      job_first_length = word_position({1'b0, job.data_words});
    end
  end

  assign job_base_position = word_position(job.base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_precinct <= '0;
      job_packet <= '0;
      job_raw <= 1'b0;
      job_band_count <= '0;
      job_band_groups <= '0;
      job_truncation <= '0;
      job_vertical <= '0;
      job_significance <= '0;
      job_slice_sequence <= '0;
      job_slice_index <= '0;
      job_picture_count <= '0;
      job_first_slice <= 1'b0;
      first_stream <= '0;
      second_stream <= '0;
      base_position <= '0;
      length_position <= '0;
      first_length <= '0;
      above_slot <= '0;
      job_bank_base <= '0;
    end else if (load) begin
      job_precinct <= job.precinct[1:0];
      job_packet <= job.packet;
      job_raw <= job.raw;
      job_band_count <= job.band_count;
      job_band_groups <= job.band_groups;
      job_truncation <= job.truncation;
      job_vertical <= job.vertical;
      job_significance <= job.significance;
      job_slice_sequence <= job.slice_sequence;
      job_slice_index <= job.slice_index;
      job_picture_count <= job.picture_count;
      job_first_slice <= job.first_slice;
      first_stream <= job_first_stream;
      second_stream <= job_second_stream;
      base_position <= job_base_position;
      length_position[0] <= word_position({1'b0, job.significance_words});
      length_position[1] <= word_position({1'b0, job.count_words});
      length_position[2] <= word_position({1'b0, job.data_words});
      first_length <= job_first_length;
      above_slot <= job.precinct[1:0] - 2'd1;
      job_bank_base <= {job.packet, 1'b0} + 4'(job.packet);
    end
  end

  // stream starts
  // in the cycle after the load only the second stream in use is asked for, since its start is a sum of two terms
  assign start_position[0] = base_position;
  assign start_position[1] = position_sum(base_position, length_position[0], 10'd0, 10'd0);
  assign start_position[2] = position_sum(base_position, length_position[0], length_position[1], 10'd0);
  assign start_position[3] = position_sum(base_position, length_position[0], length_position[1], length_position[2]);

  assign second_start = position_sum(base_position, first_length, 10'd0, 10'd0);
  assign request_position = starting ? second_start : position_now[chosen];

  // a request loaded in one cycle is counted in the next, so that the late grant drives only the request register
  always_comb begin
    for (int x = 0; x < STREAMS; x++) begin
      step[x] = issued && issued_stream == 2'(x);
      if (starting) begin
        position_now[x] = first_stream[x] ? next_position(base_position) : start_position[x];
      end else begin
        position_now[x] = step[x] ? next_position(position[x]) : position[x];
      end
      words_now[x] = (step[x] && words_some[x]) ? words_left[x] - 9'd1 : words_left[x];
      words_remain[x] = step[x] ? words_many[x] : words_some[x];
      outstanding_now[x] = outstanding[x] + 3'(step[x]);
    end
  end

  // a short stream goes first in order of use, then data, count, sign and significance
  assign slots[0] = 4'(SIGNIFICANCE_SLOTS);
  assign slots[1] = 4'(COUNT_SLOTS);
  assign slots[2] = 4'(DATA_SLOTS);
  assign slots[3] = 4'(SIGN_SLOTS);
  assign words_held[0] = 3'(significance_held);
  assign words_held[1] = 3'(count_held);
  assign words_held[2] = data_held;
  assign words_held[3] = 3'(sign_held);
  assign stream_open[0] = counting;
  assign stream_open[1] = counting;
  assign stream_open[2] = counting || data_stage_valid;
  assign stream_open[3] = counting || data_stage_valid || sign_stage_valid;

  always_comb begin
    for (int x = 0; x < STREAMS; x++) begin
      fill[x] = 4'(words_held[x]) + 4'(outstanding_now[x]);
      starved[x] = lack[x] && !words_remain[x] && (outstanding_now[x] == 3'd0);
      // a word past the subpacket's end is asked for a cycle after end_of_subpacket is set, and only on demand
      if (starting) begin
        wanted[x] = job_active && second_stream[x];
      end else begin
        wanted[x] = job_active && stream_open[x] && (fill[x] < slots[x])
                    && (words_remain[x]
                        || (end_of_subpacket && starved_before[x] && outstanding_now[x] == 3'd0));
      end
      // data is short below two words, since a group's bitplanes can span two words and its signs come after them
      urgent[x] = wanted[x] && (fill[x] < ((x == 2) ? 4'd2 : 4'd1));
    end
    if (urgent[0]) begin
      chosen = 2'd0;
    end else if (urgent[1]) begin
      chosen = 2'd1;
    end else if (urgent[2]) begin
      chosen = 2'd2;
    end else if (urgent[3]) begin
      chosen = 2'd3;
    end else if (wanted[2]) begin
      chosen = 2'd2;
    end else if (wanted[1]) begin
      chosen = 2'd1;
    end else if (wanted[3]) begin
      chosen = 2'd3;
    end else begin
      chosen = 2'd0;
    end
  end

  assign first_load = load && (job_nonempty != 4'd0);
  assign request_load = !abort && !fetch_stall && (!fetch_request || fetch_grant) && (wanted != 4'd0);
  assign fetch_request_next = first_load || request_load || (fetch_request && !fetch_grant);

  always_comb begin
    for (int x = 0; x < STREAMS; x++) begin
      outstanding_next[x] = outstanding_now[x];
      if (first_load && job_first_index == 2'(x)) begin
        outstanding_next[x] = outstanding_next[x] + 3'd1;
      end
      if (fetch_return_valid && fetch_return_stream == 2'(x)) begin
        outstanding_next[x] = outstanding_next[x] - 3'd1;
      end
    end
  end

  assign fetches_idle = (outstanding == '0) && !issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      issued <= 1'b0;
      issued_stream <= '0;
      outstanding <= '0;
      starting <= 1'b0;
      starved_before <= '0;
    end else begin
      fetch_request <= fetch_request_next;
      issued <= request_load;
      issued_stream <= chosen;
      outstanding <= outstanding_next;
      starting <= load;
      starved_before <= starved & {STREAMS{job_active && !abort}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= '0;
      fetch_row <= '0;
      fetch_stream <= '0;
    end else if (first_load) begin
      fetch_bank <= {job.packet, 1'b0} + 4'(job.packet) + 4'(job_base_position[1:0]);
      fetch_row <= job_base_position[9:2];
      fetch_stream <= job_first_index;
    end else if (request_load) begin
      fetch_bank <= job_bank_base + 4'(request_position[1:0]);
      fetch_row <= request_position[9:2];
      fetch_stream <= chosen;
    end
  end

  // whether a stream has one or more than one word left to fetch, kept beside the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      words_some <= '0;
      words_many <= '0;
      position <= '0;
    end else begin
      for (int x = 0; x < STREAMS; x++) begin
        if (load) begin
          words_left[x] <= job_words[x] - 9'(job_first_stream[x]);
          words_some[x] <= job_words[x] > 9'(job_first_stream[x]);
          words_many[x] <= job_words[x] > 9'(job_first_stream[x]) + 9'd1;
        end else begin
          words_left[x] <= words_now[x];
          words_some[x] <= words_now[x] != 9'd0;
          words_many[x] <= words_now[x] > 9'd1;
        end
        position[x] <= position_now[x];
      end
    end
  end

  // stream buffers
  assign buffer_clear = load || abort;

  always_comb begin
    for (int x = 0; x < STREAMS; x++) begin
      push[x] = job_active && fetch_return_valid && fetch_return_stream == 2'(x);
    end
  end

  lane_stream_buffer #(
    .SLOTS (SIGNIFICANCE_SLOTS),
    .VIEW  (1)
  ) u_significance (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (buffer_clear),
    .push      (push[0]),
    .push_data (fetch_return_data),
    .advance   (count_advance && significance_start),
    .total     ({2'b00, significance_pointer} + 7'd1),
    .view      (significance_view),
    .slot      (),
    .pointer   (significance_pointer),
    .words     (significance_held)
  );

  lane_stream_buffer #(
    .SLOTS (COUNT_SLOTS),
    .VIEW  (4)
  ) u_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (buffer_clear),
    .push      (push[1]),
    .push_data (fetch_return_data),
    .advance   (count_advance),
    .total     (count_total),
    .view      (count_view),
    .slot      (count_words),
    .pointer   (count_pointer),
    .words     (count_held)
  );

  lane_stream_buffer #(
    .SLOTS    (DATA_SLOTS),
    .VIEW     (60),
    .ARRIVING (1'b1)
  ) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (buffer_clear),
    .push      (push[2]),
    .push_data (fetch_return_data),
    .advance   (data_advance),
    .total     (data_total[6:0]),
    .view      (data_view),
    .slot      (),
    .pointer   (data_pointer),
    .words     (data_held)
  );

  lane_stream_buffer #(
    .SLOTS    (SIGN_SLOTS),
    .VIEW     (4),
    .ARRIVING (1'b1)
  ) u_sign (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (buffer_clear),
    .push      (push[3]),
    .push_data (fetch_return_data),
    .advance   (sign_advance),
    .total     (sign_total),
    .view      (sign_view),
    .slot      (),
    .pointer   (sign_pointer),
    .words     (sign_held)
  );

  // count stage
  assign band_groups = {27'd0, job_band_groups};
  assign truncation_table = {12'd0, job_truncation};
  assign vertical_table = {3'd0, job_vertical};
  assign significance_table = {3'd0, job_significance};
  assign significance_start = band_significance && (significance_position == 3'd0);
  assign significance_ready = !significance_start || (significance_held != 2'd0);
  assign flag = significance_start ? significance_view : significance_flag;
  assign coded = !(band_significance && flag);

  lane_count_decode u_count_decode (
    .view        (count_view),
    .first_word  (count_words[0]),
    .second_word (count_words[1]),
    .pointer     (count_pointer),
    .held        (count_held),
    .raw         (job_raw),
    .vertical    (band_vertical),
    .coded       (coded),
    .truncation  (band_truncation),
    .top         (top),
    .ready       (count_ready),
    .total       (count_total),
    .planes      (planes)
  );

  assign top_ready = !top_needed || (top_held != 2'd0);
  assign line_end = band_remaining == 9'd0;
  assign word_complete = (group[2:0] == 3'd7) || (line_end && final_band);
  assign write_ready = !(word_complete && (count_write_valid || (entry_valid && entry_complete)));
  assign count_advance = counting && significance_ready && count_ready && top_ready && write_ready
                    && (!data_stage_valid || data_advance) && !fetch_stall;

  assign lack[0] = counting && !significance_ready;
  assign lack[1] = counting && significance_ready && !count_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (load) begin
      counting <= 1'b1;
    end else if (abort || (count_advance && line_end && final_band)) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
      band_remaining <= '0;
      final_band <= 1'b0;
      significance_position <= '0;
      significance_flag <= 1'b0;
      band_truncation <= '0;
      band_vertical <= 1'b0;
      band_significance <= 1'b0;
      band_index <= '0;
    end else if (load) begin
      band <= 3'd0;
      band_remaining <= job.band_groups[0] - 9'd1;
      final_band <= (job.band_count <= 3'd1);
      band_truncation <= job.truncation[0];
      band_vertical <= job.vertical[0] && !job.raw;
      band_significance <= job.significance[0] && !job.raw;
      band_index <= job.first_band;
      significance_position <= 3'd0;
    end else if (count_advance) begin
      if (line_end) begin
        if (!final_band) begin
          band <= band + 3'd1;
          band_remaining <= band_groups[band + 3'd1] - 9'd1;
          final_band <= (band + 3'd2 >= job_band_count);
          band_truncation <= truncation_table[band + 3'd1];
          band_vertical <= vertical_table[band + 3'd1] && !job_raw;
          band_significance <= significance_table[band + 3'd1] && !job_raw;
          band_index <= band_index + 3'd1;
        end
        significance_position <= 3'd0;
      end else begin
        band_remaining <= band_remaining - 9'd1;
        significance_position <= significance_position + 3'd1;
      end
      if (significance_start) begin
        significance_flag <= significance_view;
      end
    end
  end

  // group number within the packet
  always_comb begin
    group_next = group;
    if (load) begin
      group_next = 8'd0;
    end else if (count_advance) begin
      group_next = group + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      group <= group_next;
    end
  end

  // counts to the line store, merged a cycle after decoding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= count_advance && !abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_complete <= 1'b0;
    end else if (count_advance) begin
      entry_complete <= word_complete;
    end
  end

  // the data stage holds the entry's group and count for as long as the entry is valid
  always_comb begin
    counts_with_new = counts;
    counts_with_new[{data_stage_group[2:0], 2'b00} +: 4] = data_stage_e;
  end

  // a write of a dropped job is withdrawn before its grant, because the slot may go to a new precinct first
  assign entry_write = entry_valid && entry_complete && !abort;
  assign count_write_valid_next = !abort && (entry_write || (count_write_valid && !count_write_grant));
  assign count_write_slot = job_precinct;
  assign count_write_packet = job_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_valid <= 1'b0;
      counts <= '0;
    end else begin
      count_write_valid <= count_write_valid_next;
      if (load || abort || entry_write) begin
        counts <= '0;
      end else if (entry_valid) begin
        counts <= counts_with_new;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_word <= '0;
      count_write_data <= '0;
    end else if (entry_write) begin
      count_write_word <= data_stage_group[7:3];
      count_write_data <= counts_with_new;
    end
  end

  // line above, two words ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_progress <= '0;
    end else if (load) begin
      above_progress <= progress[job.precinct[1:0] - 2'd1][job.packet];
    end else begin
      above_progress <= progress[above_slot][job_packet];
    end
  end

  assign count_read_slot = above_slot;
  assign count_read_packet = job_packet;
  assign top_pop = count_advance && top_needed && (group[2:0] == 3'd7);
  assign top_push = job_active && count_read_return_valid;
  assign read_load = job_active && !abort && top_needed && (!count_read_valid || count_read_grant)
                     && (top_claimed != 2'd2) && !top_request_word[5] && (above_progress > top_request_word);
  assign count_read_valid_next = read_load || (count_read_valid && !count_read_grant);

  always_comb begin
    reads_in_flight_next = reads_in_flight;
    if (count_read_valid && count_read_grant) begin
      reads_in_flight_next = reads_in_flight_next + 3'd1;
    end
    if (count_read_return_valid) begin
      reads_in_flight_next = reads_in_flight_next - 3'd1;
    end
  end

  always_comb begin
    top_filled[0] = top_word[0];
    top_filled[1] = top_word[1];
    top_filled[2] = top_word[1];
    if (top_push) begin
      top_filled[top_held] = count_read_return_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read_valid <= 1'b0;
      reads_in_flight <= '0;
      top_needed <= 1'b0;
      top_held <= '0;
      top_claimed <= '0;
      top_request_word <= '0;
    end else begin
      count_read_valid <= count_read_valid_next;
      reads_in_flight <= reads_in_flight_next;
      if (load) begin
        top_needed <= !job.raw && ((job.vertical & ~(5'h1f << job.band_count)) != 5'd0);
        top_held <= '0;
        top_claimed <= '0;
        top_request_word <= '0;
      end else if (abort) begin
        top_needed <= 1'b0;
        top_held <= '0;
        top_claimed <= '0;
      end else begin
        top_held <= top_held + 2'(top_push) - 2'(top_pop);
        top_claimed <= top_claimed + 2'(read_load) - 2'(top_pop);
        if (read_load) begin
          top_request_word <= top_request_word + 6'd1;
        end
      end
    end
  end

  // the group's count of the line above is picked a cycle early, from the next group number and word
  assign top_word_next = top_pop ? top_filled[1] : top_filled[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
    end else begin
      top <= top_word_next[{group_next[2:0], 2'b00} +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read_word <= '0;
      top_word <= '0;
    end else begin
      if (read_load) begin
        count_read_word <= top_request_word[4:0];
      end
      top_word[0] <= top_word_next;
      if (top_pop) begin
        top_word[1] <= top_filled[2];
      end else begin
        top_word[1] <= top_filled[1];
      end
    end
  end

  // data stage, which also decodes from a word in the cycle that it arrives
  assign data_arrived = data_held + 3'(push[2]);
  assign data_total = {3'b000, data_pointer} + {2'b00, data_stage_planes, 2'b00};
  assign data_ready = data_total <= {data_arrived, 5'd0};
  assign data_advance = data_stage_valid && data_ready && (!sign_stage_valid || sign_advance) && !fetch_stall;
  assign lack[2] = data_stage_valid && !data_ready;
  assign data_stage_e = data_stage_truncation + data_stage_planes;
  assign plane_mask = 15'h7fff << data_stage_truncation;
  assign coded_planes = ~(15'h7fff >> data_stage_planes);

  // a coefficient is nonzero when any of the group's first planes has its bit set
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 15; i++) begin
        column[j][14 - i] = data_view[59 - 4 * i - j];
      end
      magnitude[j] = (column[j] >> (4'd15 - data_stage_e)) & plane_mask;
      nonzero[j] = (column[j] & coded_planes) != 15'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stage_valid <= 1'b0;
    end else if (load || abort) begin
      data_stage_valid <= 1'b0;
    end else if (count_advance) begin
      data_stage_valid <= 1'b1;
    end else if (data_advance) begin
      data_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stage_planes <= '0;
      data_stage_truncation <= '0;
      data_stage_band <= '0;
      data_stage_line_end <= 1'b0;
      data_stage_last <= 1'b0;
      data_stage_group <= '0;
    end else if (count_advance) begin
      data_stage_planes <= planes;
      data_stage_truncation <= band_truncation;
      data_stage_band <= band_index;
      data_stage_line_end <= line_end;
      data_stage_last <= line_end && final_band;
      data_stage_group <= group;
    end
  end

  // sign stage
  assign sign_count = 3'(sign_stage_nonzero[0]) + 3'(sign_stage_nonzero[1]) + 3'(sign_stage_nonzero[2])
                      + 3'(sign_stage_nonzero[3]);
  assign sign_total = {2'b00, sign_pointer} + 7'(sign_count);

  // bits held or arriving past the pointer, up to four, against the number of nonzero coefficients
  assign sign_arrived = 3'(sign_held) + 3'(push[3]);

  always_comb begin
    if (sign_arrived >= 3'd2) begin
      sign_room = 3'd4;
    end else if (sign_arrived == 3'd1) begin
      sign_room = (sign_pointer <= 5'd28) ? 3'd4 : 3'(6'd32 - 6'(sign_pointer));
    end else begin
      sign_room = 3'd0;
    end
  end

  always_comb begin
    logic [3:0] bits;
    bits = sign_stage_nonzero;
    sign_fits[0] = bits == 4'd0;
    sign_fits[1] = !((bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3]) || (bits[1] && bits[2])
                     || (bits[1] && bits[3]) || (bits[2] && bits[3]));
    sign_fits[2] = !((bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3])
                     || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]));
    sign_fits[3] = bits != 4'hf;
    sign_fits[4] = 1'b1;
  end

  assign sign_ready = sign_fits[sign_room];
  assign sign_advance = sign_stage_valid && sign_ready && !header_pending && !fetch_stall;
  assign lack[3] = sign_stage_valid && !sign_ready;

  always_comb begin
    logic [1:0] index;
    index = 2'd0;
    for (int j = 0; j < 4; j++) begin
      sign[j] = sign_stage_nonzero[j] && sign_view[3 - index];
      index = index + 2'(sign_stage_nonzero[j]);
    end
  end

  assign overrun = end_of_subpacket && (sign_stage_group >= overrun_group);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_stage_valid <= 1'b0;
    end else if (load || abort) begin
      sign_stage_valid <= 1'b0;
    end else if (data_advance) begin
      sign_stage_valid <= 1'b1;
    end else if (sign_advance) begin
      sign_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_stage_magnitude <= '0;
      sign_stage_nonzero <= '0;
      sign_stage_truncation <= '0;
      sign_stage_band <= '0;
      sign_stage_line_end <= 1'b0;
      sign_stage_last <= 1'b0;
      sign_stage_group <= '0;
    end else if (data_advance) begin
      sign_stage_magnitude <= magnitude;
      sign_stage_nonzero <= nonzero;
      sign_stage_truncation <= data_stage_truncation;
      sign_stage_band <= data_stage_band;
      sign_stage_line_end <= data_stage_line_end;
      sign_stage_last <= data_stage_last;
      sign_stage_group <= data_stage_group;
    end
  end

  // the earliest group that ran past a subpacket's end marks itself and every later group
  assign earlier[0] = group < overrun_group;
  assign earlier[1] = data_stage_group < overrun_group;
  assign earlier[2] = sign_stage_group < overrun_group;

  always_comb begin
    if (starved[3]) begin
      detect_group = sign_stage_group;
      detect_earlier = earlier[2];
    end else if (starved[2]) begin
      detect_group = data_stage_group;
      detect_earlier = earlier[1];
    end else begin
      detect_group = group;
      detect_earlier = earlier[0];
    end
  end

  assign detect = job_active && !abort && (starved != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_of_subpacket <= 1'b0;
      overrun_group <= '0;
    end else if (load || flush) begin
      end_of_subpacket <= 1'b0;
      overrun_group <= '0;
    end else if (detect && (!end_of_subpacket || detect_earlier)) begin
      end_of_subpacket <= 1'b1;
      overrun_group <= detect_group;
    end
  end

  // header beat ahead of a job from another slice
  assign header_push = header_pending && job_active && !abort && !fetch_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      shown_valid <= 1'b0;
      shown_sequence <= '0;
      resume_pending <= 1'b0;
    end else begin
      if (load) begin
        header_pending <= !shown_valid || (job.slice_sequence != shown_sequence);
      end else if (abort || header_push) begin
        header_pending <= 1'b0;
      end
      if (flush) begin
        shown_valid <= 1'b0;
      end else if (header_push) begin
        shown_valid <= 1'b1;
        shown_sequence <= job_slice_sequence;
      end
      if (drop_notice || flush) begin
        resume_pending <= 1'b1;
      end else if (header_push) begin
        resume_pending <= 1'b0;
      end
    end
  end

  // beat into the output register or its skid register
  assign beat_valid = header_push || (sign_advance && !abort);

  always_comb begin
    if (header_pending) begin
      beat_data = {31'd0, job_first_slice, job_picture_count, job_slice_index};
      beat_tag = {1'b1, resume_pending, 3'b000, job_precinct, job_packet, 7'd0};
      beat_last = 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        beat_data[16 * j +: 16] = {sign[j], sign_stage_magnitude[j]};
      end
      beat_tag = {2'b00, overrun, sign_stage_last, sign_stage_line_end, job_precinct, job_packet, sign_stage_truncation,
                  sign_stage_band};
      beat_last = sign_stage_last;
    end
  end

  // a beat in the skid register was never presented, so a drop discards it, also when the job ended in that cycle
  assign skid_drop = lane_abort || flush;
  assign skid_move = skid_valid && !skid_drop;

  always_comb begin
    if (!lane_valid || lane_ready) begin
      lane_valid_next = skid_move || beat_valid;
      skid_valid_next = 1'b0;
    end else begin
      lane_valid_next = 1'b1;
      skid_valid_next = skid_move || beat_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_tag <= '0;
      lane_last <= 1'b0;
    end else if (!lane_valid || lane_ready) begin
      if (skid_move) begin
        lane_data <= skid_data;
        lane_tag <= skid_tag;
        lane_last <= skid_last;
      end else if (beat_valid) begin
        lane_data <= beat_data;
        lane_tag <= beat_tag;
        lane_last <= beat_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_tag <= '0;
      skid_last <= 1'b0;
    end else if (lane_valid && !lane_ready && beat_valid) begin
      skid_data <= beat_data;
      skid_tag <= beat_tag;
      skid_last <= beat_last;
    end
  end

  // job end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else if (load || abort) begin
      decoded <= 1'b0;
    end else if (sign_advance && sign_stage_last) begin
      decoded <= 1'b1;
    end
  end

  assign job_active_next = load || (job_active && !abort && !(decoded && fetches_idle && !count_write_valid
                                                             && !count_read_valid && (reads_in_flight == 3'd0)));

  // the lane takes a job once it is idle with nothing in flight, decided a cycle ahead
  assign lane_job_ready_next = !job_active_next && (outstanding_next == '0) && !request_load && !count_read_valid_next
                               && (reads_in_flight_next == 3'd0) && !skid_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      lane_job_ready <= 1'b1;
      lane_job_done <= 1'b0;
      lane_busy <= 1'b0;
    end else begin
      job_active <= job_active_next;
      lane_job_ready <= lane_job_ready_next;
      lane_job_done <= job_active && !job_active_next && !abort;
      lane_busy <= job_active_next || fetch_request_next || (outstanding_next != '0) || lane_valid_next
                   || count_read_valid_next || (reads_in_flight_next != 3'd0) || count_write_valid_next;
    end
  end

endmodule
