module subpacket_splitter
  import xsfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             payload_valid,
  input  logic [63:0]      payload_data,
  input  logic [3:0]       payload_count,
  input  logic             payload_subpacket_end,
  input  logic             payload_packet_end,
  output logic             payload_ready,
  output logic             packet_header_ready,
  output logic             drop_wait,
  output logic             splitter_busy,
  input  logic             packet_start,
  input  job_t             packet_job,
  input  logic [9:0]       packet_words,
  input  logic             precinct_close,
  input  logic             front_abort,
  input  logic             front_flush,
  output logic [11:0]      bank_write_enable,
  output logic [11:0][7:0] bank_write_row,
  output logic [11:0][31:0] bank_write_data,
  output logic             job_valid,
  output job_t             job,
  input  logic             job_ready,
  input  logic [3:0]       group_release_valid,
  input  logic [3:0][9:0]  group_release_words
);

  localparam logic [9:0] GROUP_SIZE = 10'(GROUP_WORDS);
  localparam logic [9:0] ROOMY_WORDS = 10'(PACKET_WORDS_MAX);

  typedef enum logic [2:0] {
    PACKET_IDLE,
    PACKET_WAITING,
    PACKET_ACTIVE,
    PACKET_COMPLETING,
    PACKET_PENDING
  } packet_state_t;

  // group rings
  logic [3:0][9:0] free_words;
  logic [3:0][9:0] free_next;
  logic [3:0][9:0] adjust;
  logic [3:0]      roomy;
  logic [3:0][9:0] write_word;
  logic [3:0][1:0] write_bank;
  logic [3:0][7:0] write_row;
  logic [3:0]      release_valid;
  logic [3:0][9:0] release_words;

  // packet being written
  packet_state_t packet_state;
  logic [1:0]    group;
  logic          fit;
  logic          packet_closed;
  logic          start_now;
  logic          reserve_now;
  logic          rollback_now;
  logic          offer_now;
  job_t          offered_job;
  logic [9:0]    base_word;
  logic [9:0]    cursor_word;
  logic [1:0]    cursor_bank;
  logic [7:0]    cursor_row;
  logic [9:0]    source_word;
  logic [1:0]    source_bank;
  logic [7:0]    source_row;

  // word packing
  logic [1:0]       partial_bytes;
  logic [2:0][7:0]  partial_data;
  logic [11:0][7:0] stream;
  logic [3:0]       total_bytes;
  logic [11:0]      byte_mask;
  logic [2:0][31:0] word;
  logic [1:0]       full_words;
  logic [1:0]       written_words;
  logic             chunk;
  logic [2:0]       slot_write;
  logic [2:0][31:0] slot_data;
  logic [2:0][7:0]  slot_row;
  logic [2:0][7:0]  partial_next;
  logic [3:0][1:0]  step_bank;
  logic [3:0][7:0]  step_row;
  logic [3:0][9:0]  step_word;

  // word register
  logic [2:0][31:0] word_data;
  logic [2:0][7:0]  word_row;

  assign group = packet_job.packet;
  assign chunk = payload_valid && payload_ready;
  assign start_now = packet_start && !front_abort && !front_flush;
  assign reserve_now = start_now && roomy[group]
                       || packet_state == PACKET_WAITING && fit && !front_abort && !front_flush;
  assign payload_ready = packet_state == PACKET_ACTIVE || reserve_now;
  assign packet_header_ready = packet_state == PACKET_IDLE || packet_state == PACKET_COMPLETING && !job_valid;
  // an error after the packet's precinct has closed drops nothing of it
  assign rollback_now = front_abort && !packet_closed && (packet_state == PACKET_ACTIVE
                                                          || packet_state == PACKET_COMPLETING
                                                          || packet_state == PACKET_PENDING);
  assign offer_now = (packet_state == PACKET_COMPLETING || packet_state == PACKET_PENDING) && (!job_valid || job_ready)
                     && !rollback_now && !front_flush;
  assign splitter_busy = packet_state != PACKET_IDLE || job_valid;

  // the group's write pointer stands in for the cursor until the packet has reserved its words
  assign source_word = packet_state == PACKET_ACTIVE ? cursor_word : write_word[group];
  assign source_bank = packet_state == PACKET_ACTIVE ? cursor_bank : write_bank[group];
  assign source_row = packet_state == PACKET_ACTIVE ? cursor_row : write_row[group];

  // bytes after the partial word, each word filled from its top byte
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      stream[j] = 8'd0;
      for (int p = 0; p < 4; p++) begin
        if (partial_bytes == 2'(p)) begin
          if (j < p) begin
            stream[j] = partial_data[j];
          end else if (j - p < 8) begin
            stream[j] = payload_data[8 * (j - p) +: 8];
          end
        end
      end
    end
    total_bytes = {2'b00, partial_bytes} + payload_count;
    byte_mask = (12'd1 << total_bytes) - 12'd1;
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 4; b++) begin
        word[i][31 - 8 * b -: 8] = byte_mask[4 * i + b] ? stream[4 * i + b] : 8'd0;
      end
    end
    full_words = total_bytes[3:2];
    written_words = full_words + {1'b0, payload_subpacket_end && total_bytes[1:0] != 2'd0};
    if (!chunk) begin
      written_words = 2'd0;
    end
    unique case (full_words)
      2'd0: partial_next = stream[2:0];
      2'd1: partial_next = stream[6:4];
      default: partial_next = stream[10:8];
    endcase
  end

  // cursor after zero to three words, picked once the word count is known
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (int'(source_bank) + n >= 3) begin
        step_bank[n] = 2'(int'(source_bank) + n - 3);
        step_row[n] = source_row + 8'd1;
      end else begin
        step_bank[n] = 2'(int'(source_bank) + n);
        step_row[n] = source_row;
      end
      if (source_word >= GROUP_SIZE - 10'(n)) begin
        step_word[n] = source_word + 10'(n) - GROUP_SIZE;
      end else begin
        step_word[n] = source_word + 10'(n);
      end
    end
  end

  // words to the three banks of the group
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_write[s] = 1'b0;
      slot_data[s] = word[0];
      slot_row[s] = source_row;
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < written_words && (int'(source_bank) + i) % 3 == s) begin
          slot_write[s] = 1'b1;
          slot_data[s] = word[i];
          slot_row[s] = (int'(source_bank) + i >= 3) ? source_row + 8'd1 : source_row;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      word_data <= '0;
      word_row <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 3; s++) begin
          bank_write_enable[3 * k + s] <= slot_write[s] && group == 2'(k) && !front_flush;
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (slot_write[s]) begin
          word_data[s] <= slot_data[s];
          word_row[s] <= slot_row[s];
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_group_bus
    for (genvar s = 0; s < 3; s++) begin : gen_bank
      assign bank_write_row[3 * k + s] = word_row[s];
      assign bank_write_data[3 * k + s] = word_data[s];
    end
  end

  // partial word and cursor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_bytes <= '0;
      partial_data <= '0;
      cursor_word <= '0;
      cursor_bank <= '0;
      cursor_row <= '0;
      base_word <= '0;
    end else begin
      if (front_flush || front_abort) begin
        partial_bytes <= '0;
      end else if (chunk) begin
        if (payload_subpacket_end) begin
          partial_bytes <= '0;
        end else begin
          partial_bytes <= total_bytes[1:0];
          partial_data <= partial_next;
        end
      end
      if (reserve_now) begin
        base_word <= write_word[group];
      end
      if (chunk || reserve_now) begin
        cursor_bank <= step_bank[written_words];
        cursor_row <= step_row[written_words];
        cursor_word <= step_word[written_words];
      end
    end
  end

  // packet life
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
      fit <= 1'b0;
      packet_closed <= 1'b0;
    end else begin
      fit <= free_words[group] >= packet_words;
      // an empty last packet may start in the cycle that closes its precinct
      if (precinct_close) begin
        packet_closed <= 1'b1;
      end else if (start_now) begin
        packet_closed <= 1'b0;
      end
      if (front_flush || rollback_now) begin
        packet_state <= PACKET_IDLE;
      end else if (front_abort && (packet_state == PACKET_IDLE || packet_state == PACKET_WAITING)) begin
        packet_state <= PACKET_IDLE;
      end else begin
        unique case (packet_state)
          PACKET_IDLE: begin
            if (start_now) begin
              packet_state <= PACKET_WAITING;
            end
            if (reserve_now) begin
              packet_state <= PACKET_ACTIVE;
            end
            if (chunk && payload_packet_end) begin
              packet_state <= PACKET_COMPLETING;
            end
          end
          PACKET_WAITING: begin
            if (reserve_now) begin
              packet_state <= PACKET_ACTIVE;
            end
            if (chunk && payload_packet_end) begin
              packet_state <= PACKET_COMPLETING;
            end
          end
          PACKET_ACTIVE: begin
            if (chunk && payload_packet_end) begin
              packet_state <= PACKET_COMPLETING;
            end
          end
          PACKET_COMPLETING: begin
            packet_state <= offer_now ? PACKET_IDLE : PACKET_PENDING;
          end
          PACKET_PENDING: begin
            if (offer_now) begin
              packet_state <= PACKET_IDLE;
            end
          end
          default: begin
            packet_state <= PACKET_IDLE;
          end
        endcase
      end
    end
  end

  // free words of each group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_words <= '0;
    end else begin
      release_valid <= group_release_valid;
      release_words <= group_release_words;
    end
  end

  // a reservation and a rollback never meet in one cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      adjust[k] = '0;
      if (group == 2'(k) && reserve_now) begin
        adjust[k] = -packet_words;
      end
      if (group == 2'(k) && rollback_now) begin
        adjust[k] = packet_words;
      end
      free_next[k] = free_words[k] + (release_valid[k] ? release_words[k] : 10'd0) + adjust[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= {4{GROUP_SIZE}};
      roomy <= '1;
      write_word <= '0;
      write_bank <= '0;
      write_row <= '0;
    end else begin
      if (front_flush) begin
        free_words <= {4{GROUP_SIZE}};
        roomy <= '1;
        write_word <= '0;
        write_bank <= '0;
        write_row <= '0;
      end else begin
        free_words <= free_next;
        for (int k = 0; k < 4; k++) begin
          roomy[k] <= free_words[k] >= ROOMY_WORDS;
        end
        if (offer_now) begin
          write_word[group] <= cursor_word;
          write_bank[group] <= cursor_bank;
          write_row[group] <= cursor_row;
        end
      end
    end
  end

  // job offer
  always_comb begin
    offered_job = packet_job;
    offered_job.base = base_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job <= '0;
      drop_wait <= 1'b0;
    end else begin
      if (front_flush) begin
        job_valid <= 1'b0;
      end else if (offer_now) begin
        job_valid <= 1'b1;
        job <= offered_job;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      // a job of a dropped precinct that is still offered holds back the next precinct, so that dispatch never
      // sees its number reused while the job waits
      drop_wait <= job_valid && !job_ready && (front_abort || drop_wait) && !front_flush;
    end
  end

endmodule
