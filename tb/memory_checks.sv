module memory_port_checks (
  input logic       clk,
  input logic       write_enable,
  input logic [7:0] write_address,
  input logic       read_enable,
  input logic [7:0] read_address
);

  // the macro has no conflict handling between its ports
  read_write_apart: assert property (@(posedge clk)
    (write_enable === 1'b1 && read_enable === 1'b1) |-> write_address != read_address)
    else $error("%m: read and write of row %h in one cycle", $sampled(read_address));

endmodule

module line_store_read_checks
  import xsfe_pkg::*;
(
  input logic                       clk,
  input logic [1:0]                 read_enable,
  input logic [1:0][7:0]            read_row,
  input logic [SLOTS-1:0][3:0][5:0] progress
);

  // row: slot's half of the memory, packet, word
  for (genvar m = 0; m < 2; m++) begin : gen_memory
    logic [1:0] slot;
    logic [1:0] packet;
    logic [4:0] word;

    assign slot = {1'(m), read_row[m][7]};
    assign packet = read_row[m][6:5];
    assign word = read_row[m][4:0];

    // the count goes up on the edge that writes the word, so it must already cover the word at the read's edge
    read_after_write: assert property (@(posedge clk)
      read_enable[m] === 1'b1 |-> progress[slot][packet] > 6'(word))
      else $error("%m: word %0d of slot %0d packet %0d read with progress count %0d", $sampled(word), $sampled(slot),
                  $sampled(packet), $sampled(progress[slot][packet]));
  end

endmodule

bind sram_2p_256x32 memory_port_checks u_port_checks (.*);

bind gcli_line_store line_store_read_checks u_read_checks (
  .clk,
  .read_enable ({gen_memory[1].read_enable, gen_memory[0].read_enable}),
  .read_row    ({gen_memory[1].read_row, gen_memory[0].read_row}),
  .progress
);
