module nunki_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        rreq,
  input  logic [6:0]  raddr,
  output logic        rgrant,
  output logic [63:0] rdata
);

  // the writer's pipeline never stalls, so the reader waits
  assign rgrant = rreq & !we;

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | we | rreq;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  nunki_sram_128x64 u_sram (
    .clk   (gated_clk),
    .ce    (we | rreq),
    .we    (we),
    .addr  (we ? waddr : raddr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
