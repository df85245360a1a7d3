module marker_parser (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ingress_valid,
  input  logic [63:0]     ingress_data,
  input  logic [3:0]      ingress_count,
  input  logic [7:0]      ingress_keep,
  input  logic [7:0]      ingress_last,
  input  logic            ingress_bad,
  output logic            ingress_take,
  input  logic            ingress_busy,
  input  logic            flush,
  input  logic            precinct_table_ready,
  output logic            error_truncated,
  output logic            error_marker,
  output logic            error_header,
  output logic            front_busy,
  output logic [55:0]     header_bytes,
  output logic            precinct_strobe,
  output logic            packet_strobe,
  output logic [1:0]      packet_index,
  output logic            first_precinct,
  output logic            precinct_close,
  output logic [1:0]      precinct_last_packet,
  output logic            parser_error_in_precinct,
  output logic            front_abort,
  output logic            front_flush,
  input  logic            header_error,
  input  logic            vertical_error,
  input  logic [3:0][3:0] significance_bytes,
  input  logic [12:0]     padding_bytes,
  output logic [2:0]      levels,
  output logic            long_headers,
  output logic [7:0][7:0] band_gain,
  output logic [7:0][7:0] band_priority,
  output logic [7:0][8:0] band_groups,
  output logic [7:0][5:0] significance_groups,
  output logic [7:0]      slice_sequence,
  output logic [15:0]     slice_index,
  output logic [15:0]     picture_count,
  output logic            first_slice,
  output logic            payload_valid,
  output logic [63:0]     payload_data,
  output logic [3:0]      payload_count,
  output logic            payload_subpacket_end,
  output logic            payload_packet_end,
  input  logic            payload_ready,
  input  logic            packet_header_ready,
  input  logic            drop_wait,
  input  logic            splitter_busy
);

  typedef enum logic [3:0] {
    STATE_HUNT,
    STATE_MARKER,
    STATE_SKIP,
    STATE_PICTURE,
    STATE_COMPONENT,
    STATE_WEIGHTS,
    STATE_SLICE,
    STATE_SLICE_SETUP,
    STATE_PRECINCT,
    STATE_PACKET,
    STATE_PAYLOAD,
    STATE_PADDING
  } state_t;

  // marker contexts
  typedef enum logic [1:0] {
    CONTEXT_START,
    CONTEXT_MAIN,
    CONTEXT_SLICE_END,
    CONTEXT_RESUME
  } marker_context_t;

  localparam logic [7:0] CODE_SOC = 8'h10;
  localparam logic [7:0] CODE_EOC = 8'h11;
  localparam logic [7:0] CODE_PIH = 8'h12;
  localparam logic [7:0] CODE_CDT = 8'h13;
  localparam logic [7:0] CODE_WGT = 8'h14;
  localparam logic [7:0] CODE_SLH = 8'h20;

  // byte window
  logic [15:0][7:0] window_data;
  logic [15:0]      window_last;
  logic [15:0]      window_bad;
  logic [4:0]       window_fill;
  logic [7:0][7:0]  byte_at;
  logic [3:0]       take;
  logic [4:0]       kept;
  logic             load;
  logic [127:0]     shifted_data;
  logic [127:0]     inserted_data;
  logic [15:0]      shifted_last;
  logic [15:0]      shifted_bad;
  logic [15:0]      inserted_last;
  logic [15:0]      inserted_bad;
  logic [15:0]      kept_mask;
  logic [15:0][7:0] data_next;
  logic [15:0]      last_next;
  logic [15:0]      bad_next;
  logic [4:0]       fill_next;

  // flags near the head, kept as registers to stay out of the take logic
  logic [3:0] last_position;
  logic [3:0] bad_position;
  logic [3:0] flag_limit;
  logic [3:0] stream_available;
  logic [3:0] last_position_next;
  logic [3:0] bad_position_next;
  logic [3:0] flag_limit_next;
  logic [15:0] valid_next;
  logic [15:0] inserted_mask;
  logic [3:0] available_next;
  logic       head_bad;
  logic [3:0] stream_take;
  logic [15:0] remaining_after;
  logic       stream_ends;
  logic       ended_now;
  logic       stream_ended;
  logic       stream_cut;

  // control state
  state_t          state;
  marker_context_t marker_context;
  state_t          step_state;
  marker_context_t step_context;
  state_t          next_state;
  marker_context_t next_marker_context;
  logic [15:0]     remaining;
  logic [1:0]      group_index;
  logic            main_valid;
  logic            seen_picture;
  logic            seen_component;
  logic            seen_weights;
  logic            in_precinct;
  logic            table_ready;
  logic            flush_pending;
  logic            parser_error;

  // picture header and band geometry
  logic [11:0]      picture_width;
  logic [15:0]      total_precincts;
  logic             height_odd;
  logic [15:0]      slice_height;
  logic [4:0][11:0] low_width;
  logic [11:0]      half_width;
  logic [7:0][11:0] upper_width;
  logic [7:0][11:0] lower_width;
  logic [7:0][11:0] band_width;
  logic             picture_fault;

  // slice progress
  logic [15:0] next_picture_left;
  logic [15:0] slice_left;
  logic        slice_pending_first;
  logic        picture_taken;

  // packet progress
  logic [1:0]       packet;
  logic [1:0]       last_packet;
  logic             second_line_absent;
  logic [1:0]       subpacket;
  logic [3:1][15:0] subpacket_length;
  logic [3:0]       subpacket_nonzero;
  logic             packet_empty;
  logic [3:0]       later_nonzero;
  logic [1:0]       later_first;
  logic [15:0]      later_length;

  // marker and header fields
  logic [7:0]       marker_code;
  logic [15:0]      marker_length;
  logic [3:0]       marker_need;
  logic [3:0]       unexpected_take;
  logic [15:0]      weights_length;
  logic [3:0]       precinct_header_length;
  logic [3:0]       packet_header_length;
  logic             field_raw;
  logic [3:0][19:0] field_length;
  logic [3:0]       field_nonzero;
  logic [1:0]       field_first;

  // hunt
  logic [7:0] hunt_match;
  logic [3:0] hunt_position;
  logic       hunt_found;

  // marker decision, made a cycle ahead of its take
  logic            plan_decided;
  logic [3:0]      plan_take;
  logic            plan_truncated;
  logic            plan_marker_fault;
  logic            plan_header_fault;
  logic            plan_start_main;
  logic            plan_main_taken;
  logic            plan_end_picture;
  logic            plan_load;
  logic [15:0]     plan_count;
  state_t          plan_state;
  marker_context_t plan_context;
  logic            marker_armed;
  logic [3:0]      marker_take;
  logic            marker_truncated;
  logic            marker_fault;
  logic            marker_header_fault;
  logic            marker_start_main;
  logic            marker_main_taken;
  logic            marker_end_picture;
  logic            marker_load;
  logic [15:0]     marker_count;
  state_t          marker_state;
  marker_context_t marker_next_context;

  // this cycle's step before errors, abort and flush
  logic [3:0]  step_take;
  logic        step_truncated;
  logic        step_marker_fault;
  logic        step_header_fault;
  logic        step_precinct;
  logic        step_packet;
  logic        step_close;
  logic        step_start_main;
  logic        step_main_taken;
  logic        step_end_picture;
  logic        step_slice;
  logic        step_picture_group;
  logic        step_component;
  logic        step_weights;
  logic        step_load;
  logic [15:0] step_remaining;
  logic        step_payload;
  logic        step_subpacket_end;
  logic        step_packet_end;

  // this cycle's outcome
  logic quiet;
  logic proceed;
  logic truncated_now;
  logic marker_error_now;
  logic header_error_now;
  logic error_now;
  logic precinct_take;
  logic packet_take;
  logic close_now;
  logic start_main;
  logic main_taken;
  logic end_picture;
  logic slice_start;
  logic picture_group_take;
  logic component_take;
  logic weights_take;
  logic load_remaining;
  logic packet_end_now;

  for (genvar g = 0; g < 8; g++) begin : gen_byte
    assign byte_at[g] = window_data[g];
  end

  assign header_bytes = window_data[6:0];

  // bytes that a stream state may take
  always_comb begin
    if (remaining[15:3] == '0 && {1'b0, remaining[2:0]} < stream_available) begin
      stream_take = {1'b0, remaining[2:0]};
    end else begin
      stream_take = stream_available;
    end
  end

  // the count only goes on when the whole stretch is taken, which keeps the subtraction on registers
  assign head_bad = bad_position == 4'd0;
  assign remaining_after = remaining - {12'd0, stream_available};
  assign stream_ends = remaining[15:4] == '0 && remaining[3:0] <= stream_available;

  // marker fields
  assign marker_code = byte_at[1];
  assign marker_length = {byte_at[2], byte_at[3]};
  assign marker_need = (marker_code == CODE_SOC || marker_code == CODE_EOC) ? 4'd2 : 4'd4;
  assign weights_length = {12'd0, levels, 1'b0} + 16'd8;
  assign precinct_header_length = (levels == 3'd1) ? 4'd6 : 4'd7;
  assign packet_header_length = long_headers ? 4'd7 : 4'd5;

  // an unexpected code of 0xFF stays in the window, because it may start the marker that the scan looks for
  assign unexpected_take = (marker_code == 8'hFF) ? 4'd1 : 4'd2;

  // packet header fields, subpackets in stream order
  always_comb begin
    field_raw = byte_at[0][7];
    field_length[0] = {16'd0, field_raw ? 4'd0 : significance_bytes[packet]};
    if (long_headers) begin
      field_length[1] = {byte_at[2][2:0], byte_at[3], byte_at[4], byte_at[5][7]};
      field_length[2] = {byte_at[0][6:0], byte_at[1], byte_at[2][7:3]};
      field_length[3] = {5'd0, byte_at[5][6:0], byte_at[6]};
    end else begin
      field_length[1] = {7'd0, byte_at[2], byte_at[3][7:3]};
      field_length[2] = {5'd0, byte_at[0][6:0], byte_at[1]};
      field_length[3] = {9'd0, byte_at[3][2:0], byte_at[4]};
    end
    for (int i = 0; i < 4; i++) begin
      field_nonzero[i] = field_length[i] != '0;
    end
    field_first = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (field_nonzero[i]) begin
        field_first = 2'(i);
      end
    end
  end

  // the next subpacket that holds bytes
  assign later_nonzero = subpacket_nonzero & (4'b1110 << subpacket);

  always_comb begin
    later_first = 2'd3;
    for (int i = 3; i >= 1; i--) begin
      if (later_nonzero[i]) begin
        later_first = 2'(i);
      end
    end
    later_length = subpacket_length[3];
    if (later_first == 2'd1) begin
      later_length = subpacket_length[1];
    end else if (later_first == 2'd2) begin
      later_length = subpacket_length[2];
    end
  end

  // hunt for SOC, or SLH once a picture header is held
  always_comb begin
    // a pair never spans a stream end, and a bad beat passes as a zero byte that no pair holds
    for (int i = 0; i < 8; i++) begin
      hunt_match[i] = window_data[i] == 8'hFF
                      && (window_data[i + 1] == CODE_SOC || main_valid && window_data[i + 1] == CODE_SLH)
                      && window_fill >= 5'(i + 2) && 4'(i + 1) <= last_position;
    end
    hunt_position = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (hunt_match[i]) begin
        hunt_position = 4'(i);
      end
    end
  end

  assign hunt_found = hunt_match != '0;

  // picture header groups 1 and 2
  always_comb begin
    picture_fault = 1'b0;
    if (group_index == 2'd1) begin
      picture_fault = {byte_at[0], byte_at[1]} < 16'd64 || {byte_at[0], byte_at[1]} > 16'd2048
                      || {byte_at[2], byte_at[3]} == 16'd0 || {byte_at[4], byte_at[5]} != 16'd0
                      || {byte_at[6], byte_at[7]} == 16'd0;
    end
    if (group_index == 2'd2) begin
      picture_fault = byte_at[0] != 8'd1 || byte_at[1] != 8'd4 || byte_at[2] != 8'd8 || byte_at[5] != 8'd0
                      || byte_at[6][7:4] == 4'd0 || byte_at[6][7:4] > 4'd5 || byte_at[6][3:0] != 4'd1
                      || byte_at[7][3:2] != 2'd1 || byte_at[7][1:0] != 2'd0;
    end
  end

  // marker decision
  always_comb begin
    plan_decided = 1'b1;
    plan_take = 4'd0;
    plan_truncated = 1'b0;
    plan_marker_fault = 1'b0;
    plan_header_fault = 1'b0;
    plan_start_main = 1'b0;
    plan_main_taken = 1'b0;
    plan_end_picture = 1'b0;
    plan_load = 1'b0;
    plan_count = marker_length - 16'd2;
    plan_state = STATE_MARKER;
    plan_context = marker_context;
    if (window_fill == 5'd0) begin
      plan_decided = 1'b0;
    end else if (head_bad) begin
      plan_truncated = 1'b1;
      plan_take = flag_limit;
    end else if (window_fill < 5'd2) begin
      plan_decided = 1'b0;
    end else if (byte_at[0] != 8'hFF) begin
      plan_marker_fault = 1'b1;
      plan_take = 4'd1;
    end else if (last_position + 4'd1 < marker_need || bad_position < marker_need) begin
      plan_truncated = 1'b1;
      plan_take = flag_limit;
    end else if (window_fill < {1'b0, marker_need}) begin
      plan_decided = 1'b0;
    end else begin
      plan_take = marker_need;
      unique case (marker_context)
        CONTEXT_START: begin
          if (marker_code == CODE_SOC) begin
            plan_start_main = 1'b1;
            plan_context = CONTEXT_MAIN;
          end else begin
            plan_marker_fault = 1'b1;
            plan_take = unexpected_take;
          end
        end
        CONTEXT_RESUME: begin
          if (marker_code == CODE_SOC) begin
            plan_start_main = 1'b1;
            plan_context = CONTEXT_MAIN;
          end else begin
            plan_state = STATE_SLICE;
            plan_header_fault = marker_length != 16'd4;
          end
        end
        CONTEXT_MAIN: begin
          if (marker_code == CODE_SOC || marker_code == CODE_EOC) begin
            plan_marker_fault = 1'b1;
          end else if (marker_code == CODE_PIH) begin
            if (seen_picture) begin
              plan_marker_fault = 1'b1;
              plan_take = 4'd2;
            end else begin
              plan_header_fault = marker_length != 16'd26;
              plan_state = STATE_PICTURE;
            end
          end else if (marker_code == CODE_CDT) begin
            if (!seen_picture || seen_component) begin
              plan_marker_fault = 1'b1;
              plan_take = 4'd2;
            end else begin
              plan_header_fault = marker_length != 16'd4;
              plan_state = STATE_COMPONENT;
            end
          end else if (marker_code == CODE_WGT) begin
            if (!seen_component || seen_weights) begin
              plan_marker_fault = 1'b1;
              plan_take = 4'd2;
            end else begin
              plan_header_fault = marker_length != weights_length;
              plan_state = STATE_WEIGHTS;
              plan_load = 1'b1;
              plan_count = 16'd8;
            end
          end else if (marker_code == CODE_SLH) begin
            if (!seen_weights) begin
              plan_marker_fault = 1'b1;
              plan_take = 4'd2;
            end else begin
              // the main header ends at its first SLH, even at a broken one
              plan_main_taken = 1'b1;
              plan_header_fault = marker_length != 16'd4;
              plan_state = STATE_SLICE;
            end
          end else if (marker_length < 16'd2) begin
            plan_marker_fault = 1'b1;
          end else begin
            plan_load = marker_length != 16'd2;
            plan_state = (marker_length == 16'd2) ? STATE_MARKER : STATE_SKIP;
          end
        end
        default: begin
          if (next_picture_left != '0 && marker_code == CODE_SLH) begin
            plan_state = STATE_SLICE;
            plan_header_fault = marker_length != 16'd4;
          end else if (next_picture_left == '0 && marker_code == CODE_EOC) begin
            plan_end_picture = 1'b1;
            plan_context = CONTEXT_START;
          end else begin
            plan_marker_fault = 1'b1;
            plan_take = unexpected_take;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_armed <= 1'b0;
      marker_take <= '0;
      marker_truncated <= 1'b0;
      marker_fault <= 1'b0;
      marker_header_fault <= 1'b0;
      marker_start_main <= 1'b0;
      marker_main_taken <= 1'b0;
      marker_end_picture <= 1'b0;
      marker_load <= 1'b0;
      marker_count <= '0;
      marker_state <= STATE_HUNT;
      marker_next_context <= CONTEXT_START;
    end else begin
      marker_armed <= state == STATE_MARKER && !marker_armed && plan_decided && !quiet && !stream_cut;
      marker_take <= plan_take;
      marker_truncated <= plan_truncated;
      marker_fault <= plan_marker_fault;
      marker_header_fault <= plan_header_fault;
      marker_start_main <= plan_start_main;
      marker_main_taken <= plan_main_taken;
      marker_end_picture <= plan_end_picture;
      marker_load <= plan_load;
      marker_count <= plan_count;
      marker_state <= plan_state;
      marker_next_context <= plan_context;
    end
  end

  // the step of each state
  always_comb begin
    step_state = state;
    step_context = marker_context;
    step_take = 4'd0;
    step_truncated = 1'b0;
    step_marker_fault = 1'b0;
    step_header_fault = 1'b0;
    step_precinct = 1'b0;
    step_packet = 1'b0;
    step_close = 1'b0;
    step_start_main = 1'b0;
    step_main_taken = 1'b0;
    step_end_picture = 1'b0;
    step_slice = 1'b0;
    step_picture_group = 1'b0;
    step_component = 1'b0;
    step_weights = 1'b0;
    step_load = 1'b0;
    step_remaining = remaining_after;
    step_payload = 1'b0;
    step_subpacket_end = 1'b0;
    step_packet_end = 1'b0;

    unique case (state)
      STATE_HUNT: begin
        if (head_bad) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (hunt_found && hunt_position < bad_position) begin
          step_take = hunt_position;
          step_state = STATE_MARKER;
          step_context = CONTEXT_RESUME;
        end else if (last_position < 4'd8 && last_position < bad_position) begin
          step_take = flag_limit;
        end else if (bad_position < 4'd8) begin
          step_take = bad_position;
        end else if (window_fill > 5'd8) begin
          step_take = 4'd8;
        end else if (window_fill != 5'd0) begin
          // the last byte may be the first half of a marker
          step_take = window_fill[3:0] - 4'd1;
        end
      end

      STATE_MARKER: begin
        if (marker_armed) begin
          step_take = marker_take;
          step_state = marker_state;
          step_context = marker_next_context;
          step_truncated = marker_truncated;
          step_marker_fault = marker_fault;
          step_header_fault = marker_header_fault;
          step_start_main = marker_start_main;
          step_main_taken = marker_main_taken;
          step_end_picture = marker_end_picture;
          step_load = marker_load;
          step_remaining = marker_count;
        end
      end

      STATE_SKIP: begin
        if (head_bad) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else begin
          step_take = stream_take;
          step_load = 1'b1;
          if (stream_ends) begin
            step_state = STATE_MARKER;
          end
        end
      end

      STATE_PICTURE: begin
        if (last_position + 4'd1 < 4'd8 || bad_position < 4'd8) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= 5'd8) begin
          step_take = 4'd8;
          step_picture_group = 1'b1;
          step_header_fault = picture_fault;
          if (group_index == 2'd2) begin
            step_state = STATE_MARKER;
          end
        end
      end

      STATE_COMPONENT: begin
        if (last_position + 4'd1 < 4'd2 || bad_position < 4'd2) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= 5'd2) begin
          step_take = 4'd2;
          step_component = 1'b1;
          step_header_fault = byte_at[0] != 8'd12 || byte_at[1] != 8'h11;
          step_state = STATE_MARKER;
        end
      end

      STATE_WEIGHTS: begin
        if (last_position + 4'd1 < remaining[3:0] || bad_position < remaining[3:0]) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= {1'b0, remaining[3:0]}) begin
          step_take = remaining[3:0];
          step_weights = 1'b1;
          if (group_index == 2'd1 || levels == 3'd1) begin
            step_state = STATE_MARKER;
          end
        end
      end

      STATE_SLICE: begin
        if (last_position + 4'd1 < 4'd2 || bad_position < 4'd2) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= 5'd2) begin
          step_take = 4'd2;
          step_marker_fault = next_picture_left == '0;
          step_slice = 1'b1;
          step_state = STATE_SLICE_SETUP;
        end
      end

      STATE_SLICE_SETUP: begin
        step_state = STATE_PRECINCT;
      end

      STATE_PRECINCT: begin
        if (last_position + 4'd1 < precinct_header_length || bad_position < precinct_header_length) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= {1'b0, precinct_header_length} && table_ready && !drop_wait) begin
          step_take = precinct_header_length;
          step_precinct = 1'b1;
          step_state = STATE_PACKET;
        end
      end

      STATE_PACKET: begin
        if (last_position + 4'd1 < packet_header_length || bad_position < packet_header_length) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (window_fill >= {1'b0, packet_header_length} && packet_header_ready) begin
          step_take = packet_header_length;
          step_packet = 1'b1;
          step_state = STATE_PAYLOAD;
        end
      end

      STATE_PAYLOAD: begin
        if (packet_empty) begin
          step_packet_end = payload_ready;
        end else if (head_bad) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else if (payload_ready) begin
          step_take = stream_take;
          step_payload = stream_take != 4'd0;
          step_load = 1'b1;
          step_subpacket_end = stream_ends;
          step_packet_end = stream_ends && later_nonzero == '0;
          if (stream_ends) begin
            step_remaining = later_length;
          end
        end
        if (step_packet_end) begin
          if (packet != last_packet) begin
            step_state = STATE_PACKET;
          end else if (padding_bytes != '0) begin
            step_state = STATE_PADDING;
            step_load = 1'b1;
            step_remaining = {3'd0, padding_bytes};
          end else begin
            step_close = 1'b1;
          end
        end
      end

      STATE_PADDING: begin
        if (head_bad) begin
          step_truncated = 1'b1;
          step_take = flag_limit;
        end else begin
          step_take = stream_take;
          step_load = 1'b1;
          step_close = stream_ends;
        end
      end

      default: begin
        step_state = STATE_HUNT;
      end
    endcase
  end

  // errors, the abort of the unit that saw one last cycle, and the flush
  assign quiet = front_abort | flush_pending;
  assign stream_cut = stream_ended && state != STATE_HUNT && state != STATE_SLICE_SETUP
                      && !(state == STATE_MARKER && marker_context == CONTEXT_START);
  assign truncated_now = !quiet && (stream_cut || step_truncated);
  assign marker_error_now = !quiet && !stream_cut && step_marker_fault;
  assign header_error_now = !quiet && !stream_cut && step_header_fault;
  assign error_now = truncated_now | marker_error_now | header_error_now;
  assign proceed = !quiet && !stream_cut && !error_now;
  assign take = (quiet || stream_cut) ? 4'd0 : step_take;
  assign ended_now = last_position < take;

  assign precinct_take = proceed & step_precinct;
  assign packet_take = proceed & step_packet;
  assign close_now = proceed & step_close;
  assign start_main = proceed & step_start_main;
  assign main_taken = !quiet && !stream_cut && step_main_taken;
  assign end_picture = proceed & step_end_picture;
  assign slice_start = proceed & step_slice;
  assign picture_group_take = proceed & step_picture_group;
  assign component_take = proceed & step_component;
  assign weights_take = proceed & step_weights;
  assign load_remaining = proceed & step_load;
  assign packet_end_now = proceed & step_packet_end;

  always_comb begin
    next_state = step_state;
    next_marker_context = step_context;
    if (close_now) begin
      if (slice_left != '0) begin
        next_state = STATE_PRECINCT;
      end else begin
        next_state = STATE_MARKER;
        next_marker_context = CONTEXT_SLICE_END;
      end
    end
    if (error_now) begin
      next_state = STATE_HUNT;
    end
    // past the end of a stream only a new SOC is taken
    if (stream_cut || ended_now && (error_now || state == STATE_HUNT)) begin
      next_state = STATE_MARKER;
      next_marker_context = CONTEXT_START;
    end
    if (quiet) begin
      next_state = state;
      next_marker_context = marker_context;
      if (!(state == STATE_MARKER && marker_context == CONTEXT_START)) begin
        next_state = STATE_HUNT;
      end
    end
  end

  // window refill
  assign kept = window_fill - {1'b0, take};
  assign load = ingress_valid && kept <= 5'd8;
  assign ingress_take = load;
  assign shifted_data = window_data >> {take, 3'b000};
  assign shifted_last = window_last >> take;
  assign shifted_bad = window_bad >> take;
  assign inserted_data = {64'd0, ingress_data} << {kept, 3'b000};
  assign kept_mask = (16'd1 << kept) - 16'd1;
  assign inserted_mask = {8'd0, ingress_keep} << kept;
  assign inserted_last = {8'd0, ingress_last} << kept;
  assign inserted_bad = {15'd0, ingress_bad} << kept;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (kept_mask[j]) begin
        data_next[j] = shifted_data[8 * j +: 8];
        last_next[j] = shifted_last[j];
        bad_next[j] = shifted_bad[j];
      end else begin
        data_next[j] = inserted_data[8 * j +: 8];
        last_next[j] = load & inserted_last[j];
        bad_next[j] = load & inserted_bad[j];
      end
    end
    fill_next = kept + (load ? {1'b0, ingress_count} : 5'd0);
    valid_next = kept_mask | (load ? inserted_mask : 16'd0);
    // a stream stops at an empty byte, before a bad beat or after a last byte, and an error takes the flagged byte
    last_position_next = 4'd8;
    bad_position_next = 4'd8;
    flag_limit_next = 4'd8;
    available_next = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (last_next[i]) begin
        last_position_next = 4'(i);
      end
      if (bad_next[i]) begin
        bad_position_next = 4'(i);
      end
      if (last_next[i] || bad_next[i]) begin
        flag_limit_next = 4'(i + 1);
      end
      if (!valid_next[i] || bad_next[i] || i > 0 && last_next[i - 1]) begin
        available_next = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_data <= '0;
      window_last <= '0;
      window_bad <= '0;
      window_fill <= '0;
      last_position <= 4'd8;
      bad_position <= 4'd8;
      flag_limit <= 4'd8;
      stream_available <= '0;
    end else begin
      window_data <= data_next;
      window_last <= last_next;
      window_bad <= bad_next;
      window_fill <= fill_next;
      last_position <= last_position_next;
      bad_position <= bad_position_next;
      flag_limit <= flag_limit_next;
      stream_available <= available_next;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HUNT;
      marker_context <= CONTEXT_START;
      remaining <= '0;
      group_index <= '0;
      main_valid <= 1'b0;
      seen_picture <= 1'b0;
      seen_component <= 1'b0;
      seen_weights <= 1'b0;
      in_precinct <= 1'b0;
      stream_ended <= 1'b0;
      table_ready <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      state <= next_state;
      marker_context <= next_marker_context;
      table_ready <= precinct_table_ready;
      flush_pending <= flush;

      if (load_remaining) begin
        remaining <= step_remaining;
      end else if (weights_take) begin
        remaining <= {12'd0, 3'(levels - 3'd1), 1'b0};
      end else if (packet_take) begin
        // a subpacket of 2048 bytes or more is a size error before its first byte is taken
        remaining <= field_length[field_first][15:0];
      end

      if (state != STATE_PICTURE && state != STATE_WEIGHTS) begin
        group_index <= '0;
      end else if (picture_group_take || weights_take) begin
        group_index <= group_index + 2'd1;
      end

      if (start_main) begin
        main_valid <= 1'b0;
        seen_picture <= 1'b0;
        seen_component <= 1'b0;
        seen_weights <= 1'b0;
      end
      if (picture_group_take && group_index == 2'd2) begin
        seen_picture <= 1'b1;
      end
      if (component_take) begin
        seen_component <= 1'b1;
      end
      if (weights_take && next_state == STATE_MARKER) begin
        seen_weights <= 1'b1;
      end
      if (main_taken) begin
        main_valid <= 1'b1;
      end

      if (error_now || quiet) begin
        stream_ended <= 1'b0;
      end else if (ended_now && !end_picture && state != STATE_HUNT) begin
        stream_ended <= 1'b1;
      end else if (state == STATE_HUNT || state == STATE_MARKER && marker_context == CONTEXT_START) begin
        stream_ended <= 1'b0;
      end

      if (precinct_take) begin
        in_precinct <= 1'b1;
      end else if (close_now || error_now || quiet) begin
        in_precinct <= 1'b0;
      end
    end
  end

  // picture header, component and weights tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_width <= 12'd64;
      total_precincts <= '0;
      height_odd <= 1'b0;
      slice_height <= 16'd1;
      levels <= 3'd1;
      long_headers <= 1'b0;
      band_gain <= '0;
      band_priority <= '0;
    end else begin
      if (picture_group_take && group_index == 2'd1) begin
        picture_width <= {byte_at[0][3:0], byte_at[1]};
        total_precincts <= {1'b0, byte_at[2], byte_at[3][7:1]} + {15'd0, byte_at[3][0]};
        height_odd <= byte_at[3][0];
        slice_height <= {byte_at[6], byte_at[7]};
      end
      if (picture_group_take && group_index == 2'd2) begin
        levels <= byte_at[6][6:4];
        long_headers <= byte_at[7][7];
      end
      if (weights_take) begin
        for (int i = 0; i < 4; i++) begin
          if (group_index == 2'd0) begin
            band_gain[i] <= byte_at[2 * i];
            band_priority[i] <= byte_at[2 * i + 1];
          end else begin
            band_gain[i + 4] <= byte_at[2 * i];
            band_priority[i + 4] <= byte_at[2 * i + 1];
          end
        end
      end
    end
  end

  // band geometry, settled well before the first slice
  always_comb begin
    half_width = low_width[0];
    for (int b = 0; b < 8; b++) begin
      upper_width[b] = '0;
      lower_width[b] = '0;
      if (b == 0) begin
        upper_width[b] = low_width_of(levels);
      end else if (3'(b) < levels) begin
        upper_width[b] = low_width_of(3'(levels - 3'(b)));
        lower_width[b] = low_width_of(3'(levels - 3'(b) + 3'd1));
      end else if (3'(b) == levels || 3'(b) == levels + 3'd2) begin
        upper_width[b] = picture_width;
        lower_width[b] = half_width;
      end else if (3'(b) == levels + 3'd1) begin
        upper_width[b] = half_width;
      end
    end
  end

  // width of the low band after a number of levels
  function automatic logic [11:0] low_width_of(input logic [2:0] level);
    logic [11:0] value;
    value = '0;
    for (int k = 1; k <= 5; k++) begin
      if (level == 3'(k)) begin
        value = low_width[k - 1];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_width <= '0;
      band_width <= '0;
      band_groups <= '0;
      significance_groups <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        low_width[k] <= 12'((13'(picture_width) + 13'((2 << k) - 1)) >> (k + 1));
      end
      for (int b = 0; b < 8; b++) begin
        band_width[b] <= upper_width[b] - lower_width[b];
        band_groups[b] <= 9'((13'(band_width[b]) + 13'd3) >> 2);
        significance_groups[b] <= 6'((10'(band_groups[b]) + 10'd7) >> 3);
      end
    end
  end

  // slices, counted from the main header on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_sequence <= 8'hFF;
      slice_index <= '0;
      picture_count <= 16'hFFFF;
      picture_taken <= 1'b0;
      first_slice <= 1'b0;
      first_precinct <= 1'b0;
      slice_pending_first <= 1'b0;
      next_picture_left <= '0;
      slice_left <= '0;
    end else begin
      // the count steps a cycle late, long before a job takes it
      picture_taken <= main_taken;
      if (picture_taken) begin
        picture_count <= picture_count + 16'd1;
      end
      if (main_taken) begin
        slice_pending_first <= 1'b1;
        next_picture_left <= total_precincts;
      end
      if (slice_start) begin
        slice_sequence <= slice_sequence + 8'd1;
        slice_index <= {byte_at[0], byte_at[1]};
        first_slice <= slice_pending_first;
        slice_pending_first <= 1'b0;
        first_precinct <= 1'b1;
      end
      if (state == STATE_SLICE_SETUP) begin
        if (slice_height <= next_picture_left) begin
          slice_left <= slice_height;
          next_picture_left <= next_picture_left - slice_height;
        end else begin
          slice_left <= next_picture_left;
          next_picture_left <= '0;
        end
      end
      if (precinct_take) begin
        slice_left <= slice_left - 16'd1;
        first_precinct <= 1'b0;
      end
    end
  end

  // the last precinct of a picture of odd height has no second line, so LH1 and HH1 send no packet in it
  assign second_line_absent = height_odd && slice_left == 16'd1 && next_picture_left == '0;

  // packet progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
      last_packet <= 2'd3;
      subpacket <= '0;
      subpacket_length <= '0;
      subpacket_nonzero <= '0;
      packet_empty <= 1'b0;
    end else begin
      if (precinct_take) begin
        packet <= '0;
        last_packet <= second_line_absent ? 2'd1 : 2'd3;
      end
      if (packet_take) begin
        subpacket <= field_first;
        subpacket_length[1] <= field_length[1][15:0];
        subpacket_length[2] <= field_length[2][15:0];
        subpacket_length[3] <= field_length[3][15:0];
        subpacket_nonzero <= field_nonzero;
        packet_empty <= field_nonzero == '0;
      end
      if (proceed && step_subpacket_end && !step_packet_end) begin
        subpacket <= later_first;
      end
      if (packet_end_now) begin
        packet <= packet + 2'd1;
      end
    end
  end

  // to the header decoder, the splitter and dispatch
  assign precinct_strobe = precinct_take;
  assign packet_strobe = packet_take;
  assign packet_index = packet;
  assign precinct_close = close_now;
  assign precinct_last_packet = last_packet;
  assign payload_valid = proceed & (step_payload | step_packet_end);
  assign payload_data = window_data[7:0];
  assign payload_count = take;
  assign payload_subpacket_end = step_subpacket_end | step_packet_end;
  assign payload_packet_end = step_packet_end;
  assign front_abort = parser_error | header_error;
  assign front_flush = flush_pending;

  // error pulses and busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_truncated <= 1'b0;
      error_marker <= 1'b0;
      error_header <= 1'b0;
      parser_error <= 1'b0;
      parser_error_in_precinct <= 1'b0;
      front_busy <= 1'b0;
    end else begin
      error_truncated <= truncated_now;
      error_marker <= marker_error_now;
      error_header <= header_error_now | vertical_error;
      parser_error <= error_now;
      // a bad beat or a stream end right before a precinct header is outside the precinct
      parser_error_in_precinct <= error_now && (in_precinct || state == STATE_PRECINCT && !stream_cut && !head_bad);
      // bytes wait in the window while a codestream is parsed, which keeps the header decoder's clock on for its
      // strobes
      front_busy <= ingress_busy || in_precinct || splitter_busy
                    || window_fill != '0 && state != STATE_HUNT
                       && !(state == STATE_MARKER && marker_context == CONTEXT_START);
    end
  end

endmodule
