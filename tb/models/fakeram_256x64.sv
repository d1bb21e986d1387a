module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  // a write replaces the word and rd_out returns the old word in that cycle;
  // rd_out is unknown after an edge without select, and an unknown select,
  // write enable or address with select corrupts the whole array
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^addr_in === 1'bx || we_in === 1'bx))) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
