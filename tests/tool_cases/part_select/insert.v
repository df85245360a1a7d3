// one statement of unpack_lane's count insert, alone: the case of the mutants check's 'tool:' rows (run.sh)
module insert(input [31:0] word, input [2:0] g, input [3:0] e, output reg [31:0] out);
  always @* begin
    out = word;
    out[{g, 2'b00} +: 4] = e;
  end
endmodule
