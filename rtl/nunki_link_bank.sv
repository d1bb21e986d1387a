module nunki_link_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rd_req,
  input  logic [7:0]   rd_addr,

  input  logic         wr_req,
  input  logic [127:0] wr_data,
  input  logic [8:0]   wr_macro_en,
  input  logic [8:0]   wr_macro_hi,
  input  logic [71:0]  wr_addr,
  output logic         wr_ready,

  output logic [575:0] rd_data,
  output logic         rd_valid,
  output logic         mon_addr_load
);

  // a read takes the whole bank and wins over the loader's write
  assign wr_ready = !rd_req;

  logic         read_issued;
  logic         read_in_macro;
  logic [8:0]   macro_ce;
  logic [8:0]   macro_we;
  logic [7:0]   macro_addr [9];
  logic [63:0]  macro_wdata [9];
  logic [575:0] macro_rdata;

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | rd_req | wr_req | (|macro_ce) | read_issued | read_in_macro | rd_valid;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // per-macro address, write and data registers (edge 0)
  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 9; macro++) begin
      if (rst) begin
        macro_ce[macro] <= 1'b0;
        macro_we[macro] <= 1'b0;
      end else begin
        macro_ce[macro] <= rd_req | (wr_req & wr_macro_en[macro]);
        macro_we[macro] <= !rd_req & wr_req & wr_macro_en[macro];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 9; macro++) begin
      macro_addr[macro] <= rd_req ? rd_addr : wr_addr[8*macro +: 8];
      macro_wdata[macro] <= wr_macro_hi[macro] ? wr_data[127:64] : wr_data[63:0];
    end
  end

  // macros (edge 1)
  for (genvar macro = 0; macro < 9; macro++) begin : g_macro
    nunki_sram_256x64 u_sram (
      .clk   (gated_clk),
      .ce    (macro_ce[macro]),
      .we    (macro_we[macro]),
      .addr  (macro_addr[macro]),
      .wdata (macro_wdata[macro]),
      .rdata (macro_rdata[64*macro +: 64])
    );
  end

  // read flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_in_macro <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_req;
      read_in_macro <= read_issued;
      rd_valid <= read_in_macro;
    end
  end

  assign mon_addr_load = read_issued;

  // bank read register at the channel mouth (edge 2), loaded only after a
  // read because the macro output is unknown after a deselected edge
  always_ff @(posedge gated_clk) begin
    if (read_in_macro) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
