package nunki_pkg;

  // pipeline latencies in clock edges
  localparam int MUL_LATENCY = 4;
  localparam int FMUL_LATENCY = 4;
  localparam int ADD_LATENCY = 3;
  localparam int RECIP_LATENCY = 8;

  // binary32 constants
  localparam logic [31:0] QNAN = 32'h7FC00000;
  localparam logic [31:0] SIGN_BIT = 32'h80000000;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] EIGHTH = 32'h3E000000;
  localparam logic [31:0] THIRD = 32'h3EAAAAAB;

endpackage
