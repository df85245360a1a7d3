module gcli_line_store
  import xsfe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            count_write_valid,
  input  logic [LANES-1:0][1:0]       count_write_slot,
  input  logic [LANES-1:0][1:0]       count_write_packet,
  input  logic [LANES-1:0][4:0]       count_write_word,
  input  logic [LANES-1:0][31:0]      count_write_data,
  output logic [LANES-1:0]            count_write_grant,
  input  logic [LANES-1:0]            count_read_valid,
  input  logic [LANES-1:0][1:0]       count_read_slot,
  input  logic [LANES-1:0][1:0]       count_read_packet,
  input  logic [LANES-1:0][4:0]       count_read_word,
  output logic [LANES-1:0]            count_read_grant,
  output logic [LANES-1:0]            count_read_return_valid,
  output logic [LANES-1:0][31:0]      count_read_return_data,
  output logic [SLOTS-1:0][3:0][5:0]  progress,
  input  logic                        slot_clear,
  input  logic [1:0]                  slot_clear_slot
);

  localparam int MEMORIES = 2;
  localparam int RETURN_STAGES = 3;

  logic [MEMORIES-1:0][LANES-1:0] write_request;
  logic [MEMORIES-1:0][LANES-1:0] write_grant;
  logic [MEMORIES-1:0][LANES-1:0] read_request;
  logic [MEMORIES-1:0][LANES-1:0] read_grant;
  logic [MEMORIES-1:0][31:0]      read_data;

  // slot s lives in memory s / 2, so the high slot bit picks the memory
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int i = 0; i < LANES; i++) begin
        write_request[m][i] = count_write_valid[i] & (count_write_slot[i][1] == 1'(m));
        read_request[m][i] = count_read_valid[i] & (count_read_slot[i][1] == 1'(m));
      end
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : gen_memory
    logic        write_enable;
    logic [7:0]  write_row;
    logic [7:0]  write_row_next;
    logic [31:0] write_data_next;
    logic [7:0]  read_row_next;
    logic [31:0] write_data;
    logic        read_enable;
    logic [7:0]  read_row;
    logic [31:0] read_word;
    logic [31:0] read_register;

    round_robin_arbiter #(
      .WIDTH (LANES)
    ) u_write_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (write_request[m]),
      .grant   (write_grant[m])
    );

    round_robin_arbiter #(
      .WIDTH (LANES)
    ) u_read_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (read_request[m]),
      .grant   (read_grant[m])
    );

    // row: slot's half of the memory, packet, word
    always_comb begin
      write_row_next = '0;
      write_data_next = '0;
      read_row_next = '0;
      for (int i = 0; i < LANES; i++) begin
        write_row_next = write_row_next
          | ({count_write_slot[i][0], count_write_packet[i], count_write_word[i]} & {8{write_grant[m][i]}});
        write_data_next = write_data_next | (count_write_data[i] & {32{write_grant[m][i]}});
        read_row_next = read_row_next
          | ({count_read_slot[i][0], count_read_packet[i], count_read_word[i]} & {8{read_grant[m][i]}});
      end
    end

    // port registers in the macro channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
        write_row <= '0;
        write_data <= '0;
        read_enable <= 1'b0;
        read_row <= '0;
      end else begin
        write_enable <= |write_request[m];
        write_row <= write_row_next;
        write_data <= write_data_next;
        read_enable <= |read_request[m];
        read_row <= read_row_next;
      end
    end

    sram_2p_256x32 u_memory (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_word)
    );

    // no gate may stand between the macro output and this register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_register <= '0;
      end else begin
        read_register <= read_word;
      end
    end

    assign read_data[m] = read_register;

    // words written per slot and packet, counted as the write registers load the macro
    logic [1:0][3:0][5:0] slot_progress;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_progress <= '0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < 4; k++) begin
            if (slot_clear && slot_clear_slot == 2'(2 * m + half)) begin
              slot_progress[half][k] <= '0;
            end else if (write_enable && write_row[7:5] == {1'(half), 2'(k)}) begin
              slot_progress[half][k] <= slot_progress[half][k] + 6'd1;
            end
          end
        end
      end
    end

    assign progress[2 * m] = slot_progress[0];
    assign progress[2 * m + 1] = slot_progress[1];
  end

  // grants back to the lanes
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      count_write_grant[i] = |{write_grant[1][i], write_grant[0][i]};
      count_read_grant[i] = |{read_grant[1][i], read_grant[0][i]};
    end
  end

  // per lane record of the memory read in flight
  logic [LANES-1:0][RETURN_STAGES-1:0] record_valid;
  logic [LANES-1:0][RETURN_STAGES-1:0] record_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_memory <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        record_valid[i][0] <= count_read_grant[i];
        record_memory[i][0] <= count_read_slot[i][1];
        for (int s = 1; s < RETURN_STAGES; s++) begin
          record_valid[i][s] <= record_valid[i][s-1];
          record_memory[i][s] <= record_memory[i][s-1];
        end
      end
    end
  end

  // the lane registers the returned word, so it leaves here straight from the read-data register
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      count_read_return_valid[i] = record_valid[i][RETURN_STAGES-1];
      count_read_return_data[i] = record_memory[i][RETURN_STAGES-1] ? read_data[1] : read_data[0];
    end
  end

endmodule
