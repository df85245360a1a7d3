// bench of insert.v: every group index, expected nibble at bit 4 * index (run.sh)
module tb;
  reg [31:0] word; reg [2:0] g; reg [3:0] e; wire [31:0] out;
  insert dut(.word(word), .g(g), .e(e), .out(out));
  integer i, wrong;
  initial begin
    wrong = 0; word = 32'h0; e = 4'ha;
    for (i = 0; i < 8; i = i + 1) begin
      g = i; #1;
      if (out !== (32'ha << (4*i))) begin wrong = wrong + 1; $display("group %0d: %h", i, out); end
    end
    $display("wrong groups: %0d of 8", wrong);
    $finish;
  end
endmodule
