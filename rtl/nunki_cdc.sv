module nunki_cdc #(
  parameter int STATUS_WIDTH = 99
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // resets
  output logic                    core_reset,
  output logic                    link_closed,
  output logic                    inv_closed,
  output logic                    fabric_reset_ahead,
  output logic                    fabric_reset,
  output logic                    core_in_reset,
  output logic                    start_blocked,

  // start and configuration, fabric half
  input  logic                    start_accept,
  input  logic [95:0]             cfg_fabric,
  output logic                    start_pending,

  // start and configuration, core half
  input  logic                    start_ready,
  output logic                    cfg_load,
  output logic [31:0]             cfg_coeff,
  output logic [31:0]             cfg_diag,
  output logic [31:0]             cfg_extents,

  // status
  input  logic [STATUS_WIDTH-1:0] status_core,
  output logic [STATUS_WIDTH-1:0] status_fabric
);

  // reset synchronizers on the ungated clocks
  logic core_reset_sync;

  nunki_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset_sync)
  );

  logic fabric_reset_sync;

  nunki_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_reset_sync)
  );

  // the ports close at the first edge after the synchronized reset rises
  // and the core logic is reset one edge later; the close flops are copies
  // so that each can sit at its own port
  always_ff @(posedge core_clk) begin
    link_closed <= core_reset_sync;
    inv_closed <= core_reset_sync;
    core_reset <= core_reset_sync;
  end

  // the fabric logic reset follows its synchronizer by four edges: a
  // transfer whose address phase sees none of them high completes out of
  // reset, and the reset then comes at least three fabric cycles after an
  // accepted start request, so the core takes the request before the reset
  // reaches the core half of the crossing
  logic [2:0] fabric_reset_delay;

  always_ff @(posedge fabric_clk) begin
    fabric_reset_delay <= {fabric_reset_delay[1:0], fabric_reset_sync};
    fabric_reset <= fabric_reset_delay[2];
  end

  assign fabric_reset_ahead = fabric_reset_sync | (|fabric_reset_delay);

  // reset crossings
  logic fabric_in_reset;
  logic start_half_reset;

  nunki_sync u_fabric_reset_to_core (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fabric_reset),
    .q   (fabric_in_reset)
  );

  always_ff @(posedge core_clk) begin
    start_half_reset <= core_reset | fabric_in_reset;
  end

  logic start_half_in_reset;

  nunki_sync #(
    .WIDTH (2)
  ) u_core_reset_to_fabric (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   ({start_half_reset, core_reset}),
    .q   ({start_half_in_reset, core_in_reset})
  );

  // either reset clears the request and acknowledge flops on both sides
  logic core_cross_reset;
  logic fabric_cross_reset;

  assign core_cross_reset = core_reset | fabric_in_reset;
  assign fabric_cross_reset = fabric_reset | core_in_reset;

  // handshake flops
  logic        start_req;
  logic        start_req_sync;
  logic        start_ack;
  logic        start_ack_sync;
  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_ack_sync;

  // start request, fabric half
  logic [95:0] cfg_hold;
  logic [1:0]  start_wait;
  logic        status_load;

  // holding register with no reset on the ungated clock, so that neither
  // reset changes it while the core copies it
  always_ff @(posedge fabric_clk) begin
    if (start_accept) begin
      cfg_hold <= cfg_fabric;
    end
  end

  nunki_sync u_start_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_cross_reset),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  // pending lasts until a status copy captured after the acknowledge has
  // arrived, which is the second copy loaded after it
  always_ff @(posedge fabric_clk) begin
    if (fabric_cross_reset) begin
      start_req <= 1'b0;
      start_wait <= '0;
    end else begin
      if (start_accept) begin
        start_req <= 1'b1;
      end else if (start_req & start_ack_sync) begin
        start_req <= 1'b0;
        start_wait <= 2'd2;
      end

      if (status_load & (start_wait != 2'd0)) begin
        start_wait <= start_wait - 2'd1;
      end
    end
  end

  assign start_pending = start_req | start_ack_sync | (start_wait != 2'd0);

  // start request, core half
  logic copy_load;

  nunki_sync u_start_req_sync (
    .clk (core_clk),
    .rst (core_cross_reset),
    .d   (start_req),
    .q   (start_req_sync)
  );

  assign copy_load = start_req_sync & !start_ack & start_ready & !core_cross_reset;

  always_ff @(posedge core_clk) begin
    if (core_cross_reset) begin
      start_ack <= 1'b0;
    end else if (copy_load) begin
      start_ack <= 1'b1;
    end else if (!start_req_sync) begin
      start_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= copy_load;
    end
  end

  // status request, core half
  logic status_capture;

  nunki_sync u_status_ack_sync (
    .clk (core_clk),
    .rst (core_cross_reset),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_capture = !status_req & !status_ack_sync & !core_cross_reset;

  always_ff @(posedge core_clk) begin
    if (core_cross_reset) begin
      status_req <= 1'b0;
    end else if (status_capture) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // core copy and status holding register on a gated clock
  logic                    gated_clk;
  logic                    enable;
  logic [STATUS_WIDTH-1:0] status_hold;

  assign enable = core_reset | copy_load | status_capture;

  nunki_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the core copy loads only on an accepted start and clears only with the
  // core reset, so a fabric reset never reaches a running job
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      cfg_coeff <= '0;
      cfg_diag <= '0;
      cfg_extents <= '0;
    end else if (copy_load) begin
      {cfg_coeff, cfg_diag, cfg_extents} <= cfg_hold;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (status_capture) begin
      status_hold <= status_core;
    end
  end

  // status request, fabric half; a start waits for the first status copy
  // after a reset, so that it is never checked against a lost busy flag
  logic status_fresh;

  assign start_blocked = core_in_reset | start_half_in_reset | !status_fresh;

  nunki_sync u_status_req_sync (
    .clk (fabric_clk),
    .rst (fabric_cross_reset),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_load = status_req_sync & !status_ack & !fabric_cross_reset;

  always_ff @(posedge fabric_clk) begin
    if (fabric_cross_reset) begin
      status_ack <= 1'b0;
      status_fresh <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
      status_fresh <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // the copy mirrors core state, which a core reset clears as well
  always_ff @(posedge fabric_clk) begin
    if (fabric_cross_reset) begin
      status_fabric <= '0;
    end else if (status_load) begin
      status_fabric <= status_hold;
    end
  end

endmodule
