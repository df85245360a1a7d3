module bank_array
  import xsfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       bank_write_enable,
  input  logic [BANKS-1:0][7:0]  bank_write_row,
  input  logic [BANKS-1:0][31:0] bank_write_data,
  input  logic [BANKS-1:0]       bank_read_enable,
  input  logic [BANKS-1:0][7:0]  bank_read_row,
  output logic [BANKS-1:0][31:0] bank_read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        write_enable;
    logic [7:0]  write_row;
    logic [31:0] write_data;
    logic        read_enable;
    logic [7:0]  read_row;
    logic [31:0] read_word;
    logic [31:0] read_data;

    // port registers in the macro channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
        write_row <= '0;
        write_data <= '0;
        read_enable <= 1'b0;
        read_row <= '0;
      end else begin
        write_enable <= bank_write_enable[b];
        write_row <= bank_write_row[b];
        write_data <= bank_write_data[b];
        read_enable <= bank_read_enable[b];
        read_row <= bank_read_row[b];
      end
    end

    sram_2p_256x32 u_bank (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_word)
    );

    // the macro output is too late for any gate ahead of this register, so it loads every cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data <= '0;
      end else begin
        read_data <= read_word;
      end
    end

    assign bank_read_data[b] = read_data;
  end

endmodule
