module precinct_header
  import xsfe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [55:0]     header_bytes,
  input  logic            precinct_strobe,
  input  logic            packet_strobe,
  input  logic [1:0]      packet_index,
  input  logic            first_precinct,
  input  logic            precinct_close,
  input  logic            parser_error_in_precinct,
  input  logic            front_abort,
  input  logic            front_flush,
  input  logic [2:0]      levels,
  input  logic            long_headers,
  input  logic [7:0][7:0] band_gain,
  input  logic [7:0][7:0] band_priority,
  input  logic [7:0][8:0] band_groups,
  input  logic [7:0][5:0] significance_groups,
  input  logic [7:0]      slice_sequence,
  input  logic [15:0]     slice_index,
  input  logic [15:0]     picture_count,
  input  logic            first_slice,
  output logic            header_error,
  output logic            vertical_error,
  output logic [3:0][3:0] significance_bytes,
  output logic [12:0]     padding_bytes,
  output logic            packet_start,
  output job_t            packet_job,
  output logic [9:0]      packet_words,
  output logic            precinct_open,
  output logic            precinct_drop,
  output logic            precinct_dropped,
  output logic            error_size,
  output logic            error_length
);

  localparam logic [23:0] PRECINCT_BYTES_MAX = 24'd6144;
  localparam logic [11:0] PACKET_WORDS_LIMIT = 12'(PACKET_WORDS_MAX);

  logic [6:0][7:0] byte_at;

  // precinct header fields
  logic [23:0]      precinct_length;
  logic [7:0]       quantization;
  logic [7:0]       refinement;
  logic [15:0]      band_flags;
  logic [7:0]       band_vertical;
  logic [7:0]       band_significance;
  logic [7:0]       band_present;
  logic             length_over;
  logic             vertical_over;
  logic [7:0][3:0]  truncation_now;
  logic [3:0][8:0]  flag_count;
  logic [3:0][3:0]  significance_now;

  // held per precinct
  logic [7:0][3:0]  truncation;
  logic [7:0]       vertical;
  logic [7:0]       significance;
  logic [12:0]      budget;
  logic [2:0]       precinct_number;
  logic             open;

  // packet header fields
  typedef struct packed {
    logic [3:0][8:0] words;
    logic [9:0]      total;
    logic            over;
    logic            budget_over;
    logic [12:0]     bytes_left;
  } check_t;

  logic             field_raw;
  logic [3:0]       field_significance;
  check_t           short_result;
  check_t           long_result;
  check_t           packet_result;
  logic             packet_over;
  logic             budget_over;
  logic [2:0]       band_base;
  job_t             job_now;

  logic size_now;
  logic length_now;

  for (genvar g = 0; g < 7; g++) begin : gen_byte
    assign byte_at[g] = header_bytes[8 * g +: 8];
  end

  // precinct header
  assign precinct_length = {byte_at[0], byte_at[1], byte_at[2]};
  assign quantization = byte_at[3];
  assign refinement = byte_at[4];
  assign band_flags = {byte_at[5], byte_at[6]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_significance[b] = band_flags[15 - 2 * b];
      band_vertical[b] = band_flags[14 - 2 * b];
      band_present[b] = 4'(b) < {1'b0, levels} + 4'd3;
    end
  end

  assign length_over = precinct_length > PRECINCT_BYTES_MAX;
  assign vertical_over = first_precinct && (band_vertical & band_present) != '0;

  // truncation positions
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [9:0] position;
      position = {2'b00, quantization} - {2'b00, band_gain[b]} - {9'd0, band_priority[b] < refinement};
      if (position[9]) begin
        truncation_now[b] = 4'd0;
      end else if (position[8:4] != '0) begin
        truncation_now[b] = 4'd15;
      end else begin
        truncation_now[b] = position[3:0];
      end
    end
  end

  // significance flags of each packet
  always_comb begin
    flag_count[0] = '0;
    for (int b = 0; b < 5; b++) begin
      if (3'(b) < levels && band_significance[b]) begin
        flag_count[0] = flag_count[0] + {3'd0, significance_groups[b]};
      end
    end
    for (int k = 1; k < 4; k++) begin
      flag_count[k] = '0;
      for (int b = 1; b < 8; b++) begin
        if (3'(b) == levels + 3'(k - 1) && band_significance[b]) begin
          flag_count[k] = {3'd0, significance_groups[b]};
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      significance_now[k] = 4'((flag_count[k] + 9'd7) >> 3);
    end
  end

  // packet header, both layouts checked side by side and picked at the end
  always_comb begin
    field_raw = byte_at[0][7];
    field_significance = field_raw ? 4'd0 : significance_bytes[packet_index];
    short_result = packet_check(field_significance, {5'd0, byte_at[0][6:0], byte_at[1]},
                                {7'd0, byte_at[2], byte_at[3][7:3]}, {9'd0, byte_at[3][2:0], byte_at[4]}, 3'd5,
                                budget);
    long_result = packet_check(field_significance, {byte_at[0][6:0], byte_at[1], byte_at[2][7:3]},
                               {byte_at[2][2:0], byte_at[3], byte_at[4], byte_at[5][7]},
                               {5'd0, byte_at[5][6:0], byte_at[6]}, 3'd7, budget);
    packet_result = long_headers ? long_result : short_result;
  end

  function automatic check_t packet_check(input logic [3:0] significance_length, input logic [19:0] data_length,
                                           input logic [19:0] count_length, input logic [19:0] sign_length,
                                           input logic [2:0] header_length, input logic [12:0] bytes_left);
    check_t result;
    logic [11:0] total;
    logic [16:0] bytes_after;
    result.words[0] = 9'((10'(significance_length) + 10'd3) >> 2);
    result.words[1] = 9'((12'(count_length[10:0]) + 12'd3) >> 2);
    result.words[2] = 9'((12'(data_length[10:0]) + 12'd3) >> 2);
    result.words[3] = 9'((12'(sign_length[10:0]) + 12'd3) >> 2);
    // each ceiling is the quarter plus one for a partial word
    total = 12'(significance_length[3:2]) + 12'(count_length[10:2]) + 12'(data_length[10:2])
            + 12'(sign_length[10:2]) + 12'(significance_length[1:0] != '0) + 12'(count_length[1:0] != '0)
            + 12'(data_length[1:0] != '0) + 12'(sign_length[1:0] != '0);
    result.total = total[9:0];
    result.over = count_length[19:11] != '0 || data_length[19:11] != '0 || sign_length[19:11] != '0
                  || total > PACKET_WORDS_LIMIT;
    // a length of 8192 or more passes any budget, so the difference stays narrow
    bytes_after = 17'(bytes_left) - 17'(header_length) - 17'(significance_length) - 17'(count_length[12:0])
                  - 17'(data_length[12:0]) - 17'(sign_length[12:0]);
    result.budget_over = count_length[19:13] != '0 || data_length[19:13] != '0 || sign_length[19:13] != '0
                         || bytes_after[16:13] != '0;
    result.bytes_left = bytes_after[12:0];
    return result;
  endfunction

  // job record of the packet
  assign band_base = levels + {1'b0, packet_index} - 3'd1;

  always_comb begin
    job_now = '0;
    job_now.precinct = precinct_number;
    job_now.packet = packet_index;
    job_now.significance_words = packet_result.words[0];
    job_now.count_words = packet_result.words[1];
    job_now.data_words = packet_result.words[2];
    job_now.sign_words = packet_result.words[3];
    job_now.raw = field_raw;
    job_now.slice_sequence = slice_sequence;
    job_now.slice_index = slice_index;
    job_now.picture_count = picture_count;
    job_now.first_slice = first_slice;
    if (packet_index == 2'd0) begin
      job_now.band_count = levels;
      job_now.first_band = 3'd0;
      for (int i = 0; i < PACKET_BANDS; i++) begin
        if (3'(i) < levels) begin
          job_now.band_groups[i] = band_groups[i];
          job_now.truncation[i] = truncation[i];
          job_now.vertical[i] = vertical[i];
          job_now.significance[i] = significance[i];
        end
      end
    end else begin
      job_now.band_count = 3'd1;
      job_now.first_band = band_base;
      job_now.band_groups[0] = band_groups[band_base];
      job_now.truncation[0] = truncation[band_base];
      job_now.vertical[0] = vertical[band_base];
      job_now.significance[0] = significance[band_base];
    end
  end

  assign packet_over = packet_result.over;
  assign budget_over = packet_result.budget_over;
  assign size_now = precinct_strobe && length_over || packet_strobe && packet_over;
  assign length_now = packet_strobe && budget_over;

  // precinct and packet registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncation <= '0;
      vertical <= '0;
      significance <= '0;
      significance_bytes <= '0;
      budget <= '0;
      packet_job <= '0;
      packet_words <= '0;
    end else begin
      if (precinct_strobe) begin
        truncation <= truncation_now;
        vertical <= band_vertical & band_present;
        significance <= band_significance & band_present;
        significance_bytes <= significance_now;
        budget <= precinct_length[12:0];
      end
      if (packet_strobe) begin
        budget <= packet_result.bytes_left;
        packet_job <= job_now;
        packet_words <= packet_result.total;
      end
    end
  end

  assign padding_bytes = budget;

  // precinct numbers, opening and dropping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precinct_number <= '0;
      open <= 1'b0;
      precinct_open <= 1'b0;
      precinct_drop <= 1'b0;
      precinct_dropped <= 1'b0;
      packet_start <= 1'b0;
      error_size <= 1'b0;
      error_length <= 1'b0;
      vertical_error <= 1'b0;
    end else begin
      precinct_open <= 1'b0;
      precinct_drop <= 1'b0;
      precinct_dropped <= 1'b0;
      packet_start <= 1'b0;
      error_size <= 1'b0;
      error_length <= 1'b0;
      vertical_error <= 1'b0;
      if (front_flush) begin
        precinct_number <= '0;
        open <= 1'b0;
      end else if (front_abort) begin
        open <= 1'b0;
        precinct_drop <= open;
        precinct_dropped <= parser_error_in_precinct | header_error;
      end else begin
        error_size <= size_now;
        error_length <= length_now;
        vertical_error <= precinct_strobe && !length_over && vertical_over;
        if (precinct_strobe && !length_over && !vertical_over) begin
          precinct_open <= 1'b1;
          open <= 1'b1;
        end
        if (packet_strobe && !packet_over && !budget_over) begin
          packet_start <= 1'b1;
        end
        if (precinct_close) begin
          open <= 1'b0;
          precinct_number <= precinct_number + 3'd1;
        end
      end
    end
  end

  assign header_error = error_size | error_length | vertical_error;

endmodule
