module nunki_regs #(
  parameter int NUM_MULT = 2
) (
  input  logic        clk,
  input  logic        rst_ahead,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // start and configuration
  output logic        start_accept,
  output logic [31:0] coeff,
  output logic [31:0] diag,
  output logic [31:0] extents,
  input  logic        start_pending,
  input  logic        core_in_reset,
  input  logic        start_blocked,

  // status copy
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_frame,
  input  logic [31:0] status_sites_done,
  input  logic [15:0] status_link_read,
  input  logic [47:0] status_pivot
);

  localparam logic [3:0] CONFIG = 4'h0;
  localparam logic [3:0] START = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] ERROR = 4'h3;
  localparam logic [3:0] COEFF = 4'h4;
  localparam logic [3:0] DIAG = 4'h5;
  localparam logic [3:0] EXTENTS = 4'h6;
  localparam logic [3:0] SITES_DONE = 4'h7;
  localparam logic [3:0] LINK_READ0 = 4'h8;
  localparam logic [3:0] LINK_READ1 = 4'h9;

  localparam logic [7:0] LINK_READ_PLANNED = 8'd4;
  localparam logic [7:0] PIVOT_LOOP_PLANNED = 8'd14;
  localparam logic [7:0] IDENTIFIER = 8'h4E;

  // address phase
  logic take;
  logic address_ok;
  logic size_ok;
  logic start_refused;
  logic refuse;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_ok = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0);
  assign size_ok = (ahb_hsize == 3'b010);
  assign start_refused = ahb_hwrite & (ahb_haddr[5:2] == START) & start_blocked;

  // rst_ahead is high while the reset is on its way to the logic
  assign refuse = rst_ahead | rst | !address_ok | !size_ok | start_refused;

  // two-cycle ERROR response; these flops load from the bus in every cycle
  // and have no reset, so they answer while the logic is in reset
  logic error_first;
  logic error_second;

  always_ff @(posedge clk) begin
    error_first <= take & refuse;
    error_second <= error_first;
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // data phase
  logic       data_valid;
  logic       data_write;
  logic [3:0] data_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
    end else begin
      data_valid <= take & !refuse;
      if (take) begin
        data_write <= ahb_hwrite;
        data_index <= ahb_haddr[5:2];
      end
    end
  end

  // start checks
  logic write_now;
  logic start_write;
  logic zero_extent;
  logic start_refused_busy;

  assign write_now = data_valid & data_write;
  assign start_write = write_now & (data_index == START) & ahb_hwdata[0];
  assign zero_extent = (extents[7:0] == 8'd0) | (extents[15:8] == 8'd0)
                     | (extents[23:16] == 8'd0) | (extents[31:24] == 8'd0);
  assign start_refused_busy = status_busy | start_pending;
  assign start_accept = start_write & !zero_extent & !start_refused_busy;

  // registers
  logic error_config;
  logic error_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      coeff <= '0;
      diag <= '0;
      extents <= '0;
    end else if (write_now) begin
      case (data_index)
        COEFF: coeff <= ahb_hwdata;
        DIAG: diag <= ahb_hwdata;
        EXTENTS: extents <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // setting wins over a write of 1
  always_ff @(posedge clk) begin
    if (rst) begin
      error_config <= 1'b0;
      error_busy <= 1'b0;
    end else begin
      if (start_write & zero_extent) begin
        error_config <= 1'b1;
      end else if (write_now & (data_index == ERROR) & ahb_hwdata[1]) begin
        error_config <= 1'b0;
      end

      if (start_write & start_refused_busy) begin
        error_busy <= 1'b1;
      end else if (write_now & (data_index == ERROR) & ahb_hwdata[2]) begin
        error_busy <= 1'b0;
      end
    end
  end

  // read data in the data phase
  logic [31:0] read_value;

  always_comb begin
    case (data_index)
      CONFIG: read_value = {IDENTIFIER, PIVOT_LOOP_PLANNED, LINK_READ_PLANNED, 8'(NUM_MULT)};
      STATUS: read_value = {28'd0, start_pending, core_in_reset, status_done, status_busy};
      ERROR: read_value = {29'd0, error_busy, error_config, status_frame};
      COEFF: read_value = coeff;
      DIAG: read_value = diag;
      EXTENTS: read_value = extents;
      SITES_DONE: read_value = status_sites_done;
      LINK_READ0: read_value = {24'd0, status_link_read[7:0]};
      LINK_READ1: read_value = {24'd0, status_link_read[15:8]};
      4'hA: read_value = {24'd0, status_pivot[7:0]};
      4'hB: read_value = {24'd0, status_pivot[15:8]};
      4'hC: read_value = {24'd0, status_pivot[23:16]};
      4'hD: read_value = {24'd0, status_pivot[31:24]};
      4'hE: read_value = {24'd0, status_pivot[39:32]};
      4'hF: read_value = {24'd0, status_pivot[47:40]};
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & !data_write) ? read_value : 32'd0;

endmodule
