// A bench sets no parameter, so each level's design file picks the multiplier count by this
// define: 2 for nunki_clv, 4 for nunki_clv_m4.
`ifndef NUNKI_NUM_MULT
`define NUNKI_NUM_MULT 2
`endif

module nunki_clv #(
  parameter int NUM_MULT = `NUNKI_NUM_MULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [127:0] link_tdata,
  input  logic         link_tvalid,
  input  logic         link_tlast,
  input  logic         link_tuser,
  output logic         link_tready,

  output logic [127:0] inv_tdata,
  output logic         inv_tvalid,
  output logic         inv_tlast,
  input  logic         inv_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  localparam int PRODUCT_WIDTH = 32 * NUM_MULT;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets and crossings
  logic        rst;
  logic        link_closed;
  logic        inv_closed;
  logic        fabric_reset_ahead;
  logic        fabric_reset;
  logic        core_in_reset;
  logic        start_blocked;
  logic        start_accept;
  logic [31:0] fabric_coeff;
  logic [31:0] fabric_diag;
  logic [31:0] fabric_extents;
  logic        start_pending;
  logic        start_ready;
  logic        cfg_load;
  logic [31:0] cfg_coeff;
  logic [31:0] cfg_diag;
  logic [31:0] cfg_extents;
  logic [98:0] status_core;
  logic [98:0] status_fabric;

  // job and slots
  logic         job_start;
  logic [31:0]  job_sites;
  logic         busy;
  logic         done;
  logic [7:0]   link_full;
  logic         loader_done;
  logic         engine_release;
  logic [1:0]   field_full;
  logic         engine_done;
  logic         asm_release;
  logic [1:0]   block_full;
  logic         asm_done;
  logic         factor_release;
  logic [1:0]   out_full;
  logic         factor_done;
  logic         stream_release;
  logic [31:0]  sites_done;
  logic         frame_error;

  // monitors
  logic [1:0]   mon_addr_load;
  logic         mon_operand_load;
  logic         mon_pivot_load;
  logic         mon_pivot_done;
  logic [2:0]   mon_pivot_row;
  logic [15:0]  link_read_worst;
  logic [47:0]  pivot_worst;

  // link path
  logic         loader_tready;
  logic [1:0]   wr_req;
  logic [1:0]   wr_ready;
  logic [127:0] wr_data;
  logic [8:0]   wr_macro_en;
  logic [8:0]   wr_macro_hi;
  logic [71:0]  wr_addr;
  logic [1:0]   bank_rd_req;
  logic [7:0]   bank_rd_addr;
  logic [575:0] bank0_data;
  logic         bank0_valid;
  logic [575:0] bank1_data;
  logic         bank1_valid;
  logic [575:0] link_data;
  logic         link_valid;

  // multiplier array
  logic                     eng_req;
  logic [PRODUCT_WIDTH-1:0] eng_a;
  logic [PRODUCT_WIDTH-1:0] eng_b;
  logic                     fac_req;
  logic [PRODUCT_WIDTH-1:0] fac_a;
  logic [PRODUCT_WIDTH-1:0] fac_b;
  logic [PRODUCT_WIDTH-1:0] product;
  logic                     product_eng;
  logic                     product_fac;

  // buffers
  logic         fbuf_we;
  logic [6:0]   fbuf_waddr;
  logic [63:0]  fbuf_wdata;
  logic         fbuf_rreq;
  logic [6:0]   fbuf_raddr;
  logic         fbuf_rgrant;
  logic [63:0]  fbuf_rdata;
  logic         bbuf_we;
  logic [6:0]   bbuf_waddr;
  logic [63:0]  bbuf_wdata;
  logic         bbuf_rreq;
  logic [6:0]   bbuf_raddr;
  logic         bbuf_rgrant;
  logic [63:0]  bbuf_rdata;
  logic         obuf_we;
  logic [6:0]   obuf_waddr;
  logic [63:0]  obuf_wdata;
  logic         obuf_rreq;
  logic [6:0]   obuf_raddr;
  logic         obuf_rgrant;
  logic [63:0]  obuf_rdata;

  // inverse stream
  logic         stream_tvalid;

  nunki_cdc u_cdc (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .core_reset          (rst),
    .link_closed         (link_closed),
    .inv_closed          (inv_closed),
    .fabric_reset_ahead  (fabric_reset_ahead),
    .fabric_reset        (fabric_reset),
    .core_in_reset       (core_in_reset),
    .start_blocked       (start_blocked),
    .start_accept        (start_accept),
    .cfg_fabric          ({fabric_coeff, fabric_diag, fabric_extents}),
    .start_pending       (start_pending),
    .start_ready         (start_ready),
    .cfg_load            (cfg_load),
    .cfg_coeff           (cfg_coeff),
    .cfg_diag            (cfg_diag),
    .cfg_extents         (cfg_extents),
    .status_core         (status_core),
    .status_fabric       (status_fabric)
  );

  nunki_regs #(
    .NUM_MULT (NUM_MULT)
  ) u_regs (
    .clk                 (fabric_clk),
    .rst_ahead           (fabric_reset_ahead),
    .rst                 (fabric_reset),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .start_accept        (start_accept),
    .coeff               (fabric_coeff),
    .diag                (fabric_diag),
    .extents             (fabric_extents),
    .start_pending       (start_pending),
    .core_in_reset       (core_in_reset),
    .start_blocked       (start_blocked),
    .status_busy         (status_fabric[0]),
    .status_done         (status_fabric[1]),
    .status_frame        (status_fabric[2]),
    .status_sites_done   (status_fabric[34:3]),
    .status_link_read    (status_fabric[50:35]),
    .status_pivot        (status_fabric[98:51])
  );

  assign status_core = {pivot_worst, link_read_worst, sites_done, frame_error, done, busy};

  nunki_ctrl u_ctrl (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_load         (cfg_load),
    .cfg_extents      (cfg_extents),
    .start_ready      (start_ready),
    .job_start        (job_start),
    .job_sites        (job_sites),
    .busy             (busy),
    .done             (done),
    .loader_done      (loader_done),
    .engine_release   (engine_release),
    .link_full        (link_full),
    .engine_done      (engine_done),
    .asm_release      (asm_release),
    .field_full       (field_full),
    .asm_done         (asm_done),
    .factor_release   (factor_release),
    .block_full       (block_full),
    .factor_done      (factor_done),
    .stream_release   (stream_release),
    .out_full         (out_full),
    .mon_addr_load    (mon_addr_load),
    .mon_operand_load (mon_operand_load),
    .mon_pivot_load   (mon_pivot_load),
    .mon_pivot_done   (mon_pivot_done),
    .mon_pivot_row    (mon_pivot_row),
    .link_read_worst  (link_read_worst),
    .pivot_worst      (pivot_worst),
    .sites_done       (sites_done)
  );

  // link stream in
  nunki_loader u_loader (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_sites   (job_sites),
    .link_tdata  (link_tdata),
    .link_tvalid (link_tvalid),
    .link_tlast  (link_tlast),
    .link_tuser  (link_tuser),
    .link_tready (loader_tready),
    .link_full   (link_full),
    .loader_done (loader_done),
    .frame_error (frame_error),
    .wr_req      (wr_req),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_macro_en (wr_macro_en),
    .wr_macro_hi (wr_macro_hi),
    .wr_addr     (wr_addr)
  );

  assign link_tready = loader_tready & !link_closed;

  nunki_link_bank u_bank0 (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[0]),
    .rd_addr       (bank_rd_addr),
    .wr_req        (wr_req[0]),
    .wr_data       (wr_data),
    .wr_macro_en   (wr_macro_en),
    .wr_macro_hi   (wr_macro_hi),
    .wr_addr       (wr_addr),
    .wr_ready      (wr_ready[0]),
    .rd_data       (bank0_data),
    .rd_valid      (bank0_valid),
    .mon_addr_load (mon_addr_load[0])
  );

  nunki_link_bank u_bank1 (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[1]),
    .rd_addr       (bank_rd_addr),
    .wr_req        (wr_req[1]),
    .wr_data       (wr_data),
    .wr_macro_en   (wr_macro_en),
    .wr_macro_hi   (wr_macro_hi),
    .wr_addr       (wr_addr),
    .wr_ready      (wr_ready[1]),
    .rd_data       (bank1_data),
    .rd_valid      (bank1_valid),
    .mon_addr_load (mon_addr_load[1])
  );

  nunki_link_select u_link_sel (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bank0_data  (bank0_data),
    .bank0_valid (bank0_valid),
    .bank1_data  (bank1_data),
    .bank1_valid (bank1_valid),
    .link_data   (link_data),
    .link_valid  (link_valid)
  );

  // field strength
  nunki_engine #(
    .NUM_MULT (NUM_MULT)
  ) u_engine (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_sites        (job_sites),
    .link_full        (link_full),
    .engine_release   (engine_release),
    .bank_rd_req      (bank_rd_req),
    .bank_rd_addr     (bank_rd_addr),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .eng_req          (eng_req),
    .eng_a            (eng_a),
    .eng_b            (eng_b),
    .fac_req          (fac_req),
    .product          (product),
    .product_eng      (product_eng),
    .fbuf_we          (fbuf_we),
    .fbuf_waddr       (fbuf_waddr),
    .fbuf_wdata       (fbuf_wdata),
    .field_full       (field_full),
    .engine_done      (engine_done),
    .mon_operand_load (mon_operand_load),
    .busy             ()
  );

  nunki_mularray #(
    .NUM_MULT (NUM_MULT)
  ) u_mularray (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .eng_req     (eng_req),
    .eng_a       (eng_a),
    .eng_b       (eng_b),
    .fac_req     (fac_req),
    .fac_a       (fac_a),
    .fac_b       (fac_b),
    .product     (product),
    .product_eng (product_eng),
    .product_fac (product_fac)
  );

  nunki_buffer u_field_buf (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .we      (fbuf_we),
    .waddr   (fbuf_waddr),
    .wdata   (fbuf_wdata),
    .rreq    (fbuf_rreq),
    .raddr   (fbuf_raddr),
    .rgrant  (fbuf_rgrant),
    .rdata   (fbuf_rdata)
  );

  // chiral blocks
  nunki_assembler u_assembler (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_sites   (job_sites),
    .cfg_coeff   (cfg_coeff),
    .cfg_diag    (cfg_diag),
    .fbuf_rreq   (fbuf_rreq),
    .fbuf_raddr  (fbuf_raddr),
    .fbuf_rgrant (fbuf_rgrant),
    .fbuf_rdata  (fbuf_rdata),
    .field_full  (field_full),
    .asm_release (asm_release),
    .bbuf_we     (bbuf_we),
    .bbuf_waddr  (bbuf_waddr),
    .bbuf_wdata  (bbuf_wdata),
    .block_full  (block_full),
    .asm_done    (asm_done),
    .busy        ()
  );

  nunki_buffer u_block_buf (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .we      (bbuf_we),
    .waddr   (bbuf_waddr),
    .wdata   (bbuf_wdata),
    .rreq    (bbuf_rreq),
    .raddr   (bbuf_raddr),
    .rgrant  (bbuf_rgrant),
    .rdata   (bbuf_rdata)
  );

  // factorization and inversion
  nunki_factor #(
    .NUM_MULT (NUM_MULT)
  ) u_factor (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_sites      (job_sites),
    .bbuf_rreq      (bbuf_rreq),
    .bbuf_raddr     (bbuf_raddr),
    .bbuf_rgrant    (bbuf_rgrant),
    .bbuf_rdata     (bbuf_rdata),
    .block_full     (block_full),
    .factor_release (factor_release),
    .obuf_we        (obuf_we),
    .obuf_waddr     (obuf_waddr),
    .obuf_wdata     (obuf_wdata),
    .out_full       (out_full),
    .factor_done    (factor_done),
    .fac_req        (fac_req),
    .fac_a          (fac_a),
    .fac_b          (fac_b),
    .product        (product),
    .product_fac    (product_fac),
    .mon_pivot_load (mon_pivot_load),
    .mon_pivot_done (mon_pivot_done),
    .mon_pivot_row  (mon_pivot_row),
    .busy           ()
  );

  nunki_buffer u_out_buf (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .we      (obuf_we),
    .waddr   (obuf_waddr),
    .wdata   (obuf_wdata),
    .rreq    (obuf_rreq),
    .raddr   (obuf_raddr),
    .rgrant  (obuf_rgrant),
    .rdata   (obuf_rdata)
  );

  // inverse stream out
  nunki_outstream u_outstream (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .out_full       (out_full),
    .stream_release (stream_release),
    .sites_done     (sites_done),
    .obuf_rreq      (obuf_rreq),
    .obuf_raddr     (obuf_raddr),
    .obuf_rgrant    (obuf_rgrant),
    .obuf_rdata     (obuf_rdata),
    .inv_tdata      (inv_tdata),
    .inv_tvalid     (stream_tvalid),
    .inv_tlast      (inv_tlast),
    .inv_tready     (inv_tready)
  );

  assign inv_tvalid = stream_tvalid & !inv_closed;

endmodule
