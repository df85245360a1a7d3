module bank_crossbar
  import xsfe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            fetch_request,
  input  logic [LANES-1:0][3:0]       fetch_bank,
  input  logic [LANES-1:0][7:0]       fetch_row,
  input  logic [LANES-1:0][1:0]       fetch_stream,
  output logic [LANES-1:0]            fetch_grant,
  output logic [LANES-1:0]            fetch_return_valid,
  output logic [LANES-1:0][1:0]       fetch_return_stream,
  output logic [LANES-1:0][31:0]      fetch_return_data,
  input  logic [BANKS-1:0]            bank_write_enable,
  input  logic [BANKS-1:0][7:0]       bank_write_row,
  output logic [BANKS-1:0]            bank_read_enable,
  output logic [BANKS-1:0][7:0]       bank_read_row,
  input  logic [BANKS-1:0][31:0]      bank_read_data
);

  localparam int RETURN_STAGES = 3;

  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][LANES-1:0] read_grant;
  logic [BANKS-1:0][LANES-1:0] row_written;

  // requests by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        bank_request[b][i] = fetch_request[i] & (fetch_bank[i] == 4'(b));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_arbiter
    round_robin_arbiter #(
      .WIDTH (LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[b]),
      .grant   (bank_grant[b])
    );
  end

  // rows that port A writes in this cycle, for each bank and lane
  // the macro has no conflict handling, so a grant of the row that port A writes in the same cycle is withdrawn
  // after arbitration and the lane asks again. Each bank compares the rows of the lanes with the written row, which
  // both reach the bank anyway, in parallel with its arbiter, so the grant path gains one gate.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        row_written[b][i] = bank_write_enable[b] && fetch_row[i] == bank_write_row[b];
      end
    end
  end

  // port-B address of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_grant[b] = bank_grant[b] & ~row_written[b];
      bank_read_enable[b] = |read_grant[b];
      bank_read_row[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        bank_read_row[b] = bank_read_row[b] | (fetch_row[i] & {8{bank_grant[b][i]}});
      end
    end
  end

  // grant back to each lane, which asks one bank at a time
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fetch_grant[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fetch_grant[i] = fetch_grant[i] | read_grant[b][i];
      end
    end
  end

  // per lane record of the bank and stream in flight, aligned with the read-data registers
  logic [LANES-1:0][RETURN_STAGES-1:0]      record_valid;
  logic [LANES-1:0][RETURN_STAGES-1:0][3:0] record_bank;
  logic [LANES-1:0][RETURN_STAGES-1:0][1:0] record_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_bank <= '0;
      record_stream <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        record_valid[i][0] <= fetch_grant[i];
        record_bank[i][0] <= fetch_bank[i];
        record_stream[i][0] <= fetch_stream[i];
        for (int s = 1; s < RETURN_STAGES; s++) begin
          record_valid[i][s] <= record_valid[i][s-1];
          record_bank[i][s] <= record_bank[i][s-1];
          record_stream[i][s] <= record_stream[i][s-1];
        end
      end
    end
  end

  // 12-to-1 return mux ahead of the register at each lane
  logic [LANES-1:0][31:0] selected_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      selected_data[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (record_bank[i][RETURN_STAGES-1] == 4'(b)) begin
          selected_data[i] = selected_data[i] | bank_read_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_return_valid <= '0;
      fetch_return_stream <= '0;
      fetch_return_data <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        fetch_return_valid[i] <= record_valid[i][RETURN_STAGES-1];
        if (record_valid[i][RETURN_STAGES-1]) begin
          fetch_return_stream[i] <= record_stream[i][RETURN_STAGES-1];
          fetch_return_data[i] <= selected_data[i];
        end
      end
    end
  end

endmodule
