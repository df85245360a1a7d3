module xsfe #(
  parameter int LANES = 8
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [63:0]           cs_tdata,
  input  logic [7:0]            cs_tkeep,
  input  logic                  cs_tvalid,
  input  logic                  cs_tlast,
  output logic                  cs_tready,
  output logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_ready,
  output logic [LANES-1:0]      lane_last,
  output logic [64*LANES-1:0]   lane_data,
  output logic [16*LANES-1:0]   lane_tag,
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_valid,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_valid,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [16:0]           scan_in,
  output logic [16:0]           scan_out
);

  import xsfe_pkg::*;

  // clocks and resets
  logic                              core_rst_n;
  logic                              ring_rst_n;
  logic [LANES-1:0]                  lane_clk;
  logic                              crossbar_clk;
  logic                              splitter_clk;
  logic                              header_clk;
  logic                              macro_clk;

  // ingress to parser
  logic                              ingress_valid;
  logic [63:0]                       ingress_data;
  logic [3:0]                        ingress_count;
  logic [7:0]                        ingress_keep;
  logic [7:0]                        ingress_last;
  logic                              ingress_bad;
  logic                              ingress_take;
  logic                              ingress_busy;

  // parser to header decoder and splitter
  logic [55:0]                       header_bytes;
  logic                              precinct_strobe;
  logic                              packet_strobe;
  logic [1:0]                        packet_index;
  logic                              first_precinct;
  logic                              precinct_close;
  logic [1:0]                        precinct_last_packet;
  logic                              parser_error_in_precinct;
  logic                              front_abort;
  logic                              front_flush;
  logic                              header_error;
  logic                              vertical_error;
  logic [3:0][3:0]                   significance_bytes;
  logic [12:0]                       padding_bytes;
  logic [2:0]                        levels;
  logic                              long_headers;
  logic [7:0][7:0]                   band_gain;
  logic [7:0][7:0]                   band_priority;
  logic [7:0][8:0]                   band_groups;
  logic [7:0][5:0]                   significance_groups;
  logic [7:0]                        slice_sequence;
  logic [15:0]                       slice_index;
  logic [15:0]                       picture_count;
  logic                              first_slice;
  logic                              payload_valid;
  logic [63:0]                       payload_data;
  logic [3:0]                        payload_count;
  logic                              payload_subpacket_end;
  logic                              payload_packet_end;
  logic                              payload_ready;
  logic                              packet_header_ready;
  logic                              drop_wait;
  logic                              splitter_busy;
  logic                              packet_start;
  job_t                              packet_job;
  logic [9:0]                        packet_words;

  // front end to dispatch and banks
  logic [BANKS-1:0]                  bank_write_enable;
  logic [BANKS-1:0][7:0]             bank_write_row;
  logic [BANKS-1:0][31:0]            bank_write_data;
  logic                              job_valid;
  job_t                              job;
  logic                              job_ready;
  logic                              precinct_open;
  logic                              precinct_drop;
  logic                              precinct_table_ready;
  logic [GROUPS-1:0]                 group_release_valid;
  logic [GROUPS-1:0][9:0]            group_release_words;

  // dispatch to lanes
  logic [LANES-1:0]                  lane_job_valid;
  job_t                              lane_job;
  logic [LANES-1:0]                  lane_job_ready;
  logic [LANES-1:0]                  lane_job_done;
  logic [LANES-1:0]                  lane_abort;
  logic [LANES-1:0]                  drop_notice;
  logic [LANES-1:0]                  lane_busy;

  // lanes to crossbar, crossbar to banks
  logic [LANES-1:0]                  fetch_request;
  logic [LANES-1:0][3:0]             fetch_bank;
  logic [LANES-1:0][7:0]             fetch_row;
  logic [LANES-1:0][1:0]             fetch_stream;
  logic [LANES-1:0]                  fetch_grant;
  logic [LANES-1:0]                  fetch_return_valid;
  logic [LANES-1:0][1:0]             fetch_return_stream;
  logic [LANES-1:0][31:0]            fetch_return_data;
  logic [BANKS-1:0]                  bank_read_enable;
  logic [BANKS-1:0][7:0]             bank_read_row;
  logic [BANKS-1:0][31:0]            bank_read_data;

  // lanes to line store
  logic [LANES-1:0]                  count_write_valid;
  logic [LANES-1:0][1:0]             count_write_slot;
  logic [LANES-1:0][1:0]             count_write_packet;
  logic [LANES-1:0][4:0]             count_write_word;
  logic [LANES-1:0][31:0]            count_write_data;
  logic [LANES-1:0]                  count_write_grant;
  logic [LANES-1:0]                  count_read_valid;
  logic [LANES-1:0][1:0]             count_read_slot;
  logic [LANES-1:0][1:0]             count_read_packet;
  logic [LANES-1:0][4:0]             count_read_word;
  logic [LANES-1:0]                  count_read_grant;
  logic [LANES-1:0]                  count_read_return_valid;
  logic [LANES-1:0][31:0]            count_read_return_data;
  logic [SLOTS-1:0][3:0][5:0]        progress;
  logic                              slot_clear;
  logic [1:0]                        slot_clear_slot;

  // register ring handshake
  logic                              ring_request;
  logic                              ring_write;
  logic [7:0]                        ring_address;
  logic [7:0]                        ring_write_data;
  logic                              core_acknowledge;
  logic                              core_ready;
  logic [7:0]                        core_read_data;

  // register file to the rest
  logic                              flush;
  logic [LANES-1:0]                  lane_enable;
  logic                              error_length;
  logic                              error_size;
  logic                              error_header;
  logic                              error_truncated;
  logic                              error_marker;
  logic                              precinct_dropped;
  logic                              front_busy;
  logic                              back_busy;

  // chains are stitched after placement
  assign scan_out = '0;

  clock_reset #(
    .LANES (LANES)
  ) u_clock_reset (
    .clk_core            (clk_core),
    .clk_ring            (clk_ring),
    .rst_core_n          (rst_core_n),
    .rst_ring_n          (rst_ring_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .flush               (flush),
    .front_busy          (front_busy),
    .precinct_strobe     (precinct_strobe),
    .packet_strobe       (packet_strobe),
    .precinct_close      (precinct_close),
    .front_abort         (front_abort),
    .front_flush         (front_flush),
    .payload_valid       (payload_valid),
    .packet_start        (packet_start),
    .splitter_busy       (splitter_busy),
    .bank_write_enable   (bank_write_enable),
    .job_valid           (job_valid),
    .precinct_open       (precinct_open),
    .precinct_drop       (precinct_drop),
    .precinct_dropped    (precinct_dropped),
    .back_busy           (back_busy),
    .group_release_valid (group_release_valid),
    .slot_clear          (slot_clear),
    .lane_job_valid      (lane_job_valid),
    .lane_abort          (lane_abort),
    .drop_notice         (drop_notice),
    .lane_busy           (lane_busy),
    .fetch_request       (fetch_request),
    .count_write_valid   (count_write_valid),
    .count_read_valid    (count_read_valid),
    .lane_clk            (lane_clk),
    .crossbar_clk        (crossbar_clk),
    .splitter_clk        (splitter_clk),
    .header_clk          (header_clk),
    .macro_clk           (macro_clk)
  );

  cs_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cs_tdata      (cs_tdata),
    .cs_tkeep      (cs_tkeep),
    .cs_tvalid     (cs_tvalid),
    .cs_tlast      (cs_tlast),
    .cs_tready     (cs_tready),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_count (ingress_count),
    .ingress_keep  (ingress_keep),
    .ingress_last  (ingress_last),
    .ingress_bad   (ingress_bad),
    .ingress_take  (ingress_take),
    .ingress_busy  (ingress_busy)
  );

  marker_parser u_parser (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .ingress_valid            (ingress_valid),
    .ingress_data             (ingress_data),
    .ingress_count            (ingress_count),
    .ingress_keep             (ingress_keep),
    .ingress_last             (ingress_last),
    .ingress_bad              (ingress_bad),
    .ingress_take             (ingress_take),
    .ingress_busy             (ingress_busy),
    .flush                    (flush),
    .precinct_table_ready     (precinct_table_ready),
    .error_truncated          (error_truncated),
    .error_marker             (error_marker),
    .error_header             (error_header),
    .front_busy               (front_busy),
    .header_bytes             (header_bytes),
    .precinct_strobe          (precinct_strobe),
    .packet_strobe            (packet_strobe),
    .packet_index             (packet_index),
    .first_precinct           (first_precinct),
    .precinct_close           (precinct_close),
    .precinct_last_packet     (precinct_last_packet),
    .parser_error_in_precinct (parser_error_in_precinct),
    .front_abort              (front_abort),
    .front_flush              (front_flush),
    .header_error             (header_error),
    .vertical_error           (vertical_error),
    .significance_bytes       (significance_bytes),
    .padding_bytes            (padding_bytes),
    .levels                   (levels),
    .long_headers             (long_headers),
    .band_gain                (band_gain),
    .band_priority            (band_priority),
    .band_groups              (band_groups),
    .significance_groups      (significance_groups),
    .slice_sequence           (slice_sequence),
    .slice_index              (slice_index),
    .picture_count            (picture_count),
    .first_slice              (first_slice),
    .payload_valid            (payload_valid),
    .payload_data             (payload_data),
    .payload_count            (payload_count),
    .payload_subpacket_end    (payload_subpacket_end),
    .payload_packet_end       (payload_packet_end),
    .payload_ready            (payload_ready),
    .packet_header_ready      (packet_header_ready),
    .drop_wait                (drop_wait),
    .splitter_busy            (splitter_busy)
  );

  precinct_header u_header (
    .clk                      (header_clk),
    .rst_n                    (core_rst_n),
    .header_bytes             (header_bytes),
    .precinct_strobe          (precinct_strobe),
    .packet_strobe            (packet_strobe),
    .packet_index             (packet_index),
    .first_precinct           (first_precinct),
    .precinct_close           (precinct_close),
    .parser_error_in_precinct (parser_error_in_precinct),
    .front_abort              (front_abort),
    .front_flush              (front_flush),
    .levels                   (levels),
    .long_headers             (long_headers),
    .band_gain                (band_gain),
    .band_priority            (band_priority),
    .band_groups              (band_groups),
    .significance_groups      (significance_groups),
    .slice_sequence           (slice_sequence),
    .slice_index              (slice_index),
    .picture_count            (picture_count),
    .first_slice              (first_slice),
    .header_error             (header_error),
    .vertical_error           (vertical_error),
    .significance_bytes       (significance_bytes),
    .padding_bytes            (padding_bytes),
    .packet_start             (packet_start),
    .packet_job               (packet_job),
    .packet_words             (packet_words),
    .precinct_open            (precinct_open),
    .precinct_drop            (precinct_drop),
    .precinct_dropped         (precinct_dropped),
    .error_size               (error_size),
    .error_length             (error_length)
  );

  subpacket_splitter u_splitter (
    .clk                   (splitter_clk),
    .rst_n                 (core_rst_n),
    .payload_valid         (payload_valid),
    .payload_data          (payload_data),
    .payload_count         (payload_count),
    .payload_subpacket_end (payload_subpacket_end),
    .payload_packet_end    (payload_packet_end),
    .payload_ready         (payload_ready),
    .packet_header_ready   (packet_header_ready),
    .drop_wait             (drop_wait),
    .splitter_busy         (splitter_busy),
    .packet_start          (packet_start),
    .packet_job            (packet_job),
    .packet_words          (packet_words),
    .precinct_close        (precinct_close),
    .front_abort           (front_abort),
    .front_flush           (front_flush),
    .bank_write_enable     (bank_write_enable),
    .bank_write_row        (bank_write_row),
    .bank_write_data       (bank_write_data),
    .job_valid             (job_valid),
    .job                   (job),
    .job_ready             (job_ready),
    .group_release_valid   (group_release_valid),
    .group_release_words   (group_release_words)
  );

  bank_array u_banks (
    .clk               (macro_clk),
    .rst_n             (core_rst_n),
    .bank_write_enable (bank_write_enable),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_read_data    (bank_read_data)
  );

  lane_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                  (crossbar_clk),
    .rst_n                (core_rst_n),
    .flush                (flush),
    .job_valid            (job_valid),
    .job                  (job),
    .job_ready            (job_ready),
    .precinct_open        (precinct_open),
    .precinct_last_packet (precinct_last_packet),
    .precinct_drop        (precinct_drop),
    .precinct_dropped     (precinct_dropped),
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

  bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                 (crossbar_clk),
    .rst_n               (core_rst_n),
    .fetch_request       (fetch_request),
    .fetch_bank          (fetch_bank),
    .fetch_row           (fetch_row),
    .fetch_stream        (fetch_stream),
    .fetch_grant         (fetch_grant),
    .fetch_return_valid  (fetch_return_valid),
    .fetch_return_stream (fetch_return_stream),
    .fetch_return_data   (fetch_return_data),
    .bank_write_enable   (bank_write_enable),
    .bank_write_row      (bank_write_row),
    .bank_read_enable    (bank_read_enable),
    .bank_read_row       (bank_read_row),
    .bank_read_data      (bank_read_data)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    unpack_lane u_lane (
      .clk                     (lane_clk[i]),
      .rst_n                   (core_rst_n),
      .lane_job_valid          (lane_job_valid[i]),
      .job                     (lane_job),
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
      .lane_data               (lane_data[64*i +: 64]),
      .lane_tag                (lane_tag[16*i +: 16]),
      .lane_busy               (lane_busy[i])
    );
  end

  gcli_line_store #(
    .LANES (LANES)
  ) u_line_store (
    .clk                     (macro_clk),
    .rst_n                   (core_rst_n),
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

  ring_node u_ring (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data)
  );

  reg_file #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data),
    .flush            (flush),
    .lane_enable      (lane_enable),
    .error_length     (error_length),
    .error_size       (error_size),
    .error_header     (error_header),
    .error_truncated  (error_truncated),
    .error_marker     (error_marker),
    .precinct_dropped (precinct_dropped),
    .front_busy       (front_busy),
    .back_busy        (back_busy)
  );

endmodule
