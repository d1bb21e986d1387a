module nunki_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration copy from the crossing
  input  logic        cfg_load,
  input  logic [31:0] cfg_extents,
  output logic        start_ready,

  // job
  output logic        job_start,
  output logic [31:0] job_sites,
  output logic        busy,
  output logic        done,

  // slots
  input  logic        loader_done,
  input  logic        engine_release,
  output logic [7:0]  link_full,
  input  logic        engine_done,
  input  logic        asm_release,
  output logic [1:0]  field_full,
  input  logic        asm_done,
  input  logic        factor_release,
  output logic [1:0]  block_full,
  input  logic        factor_done,
  input  logic        stream_release,
  output logic [1:0]  out_full,

  // monitors
  input  logic [1:0]  mon_addr_load,
  input  logic        mon_operand_load,
  input  logic        mon_pivot_load,
  input  logic        mon_pivot_done,
  input  logic [2:0]  mon_pivot_row,
  output logic [15:0] link_read_worst,
  output logic [47:0] pivot_worst,

  input  logic [31:0] sites_done
);

  logic [2:0]  start_step;
  logic [15:0] sites_xy;
  logic [15:0] sites_zt;
  logic [23:0] sites_low;
  logic [23:0] sites_high;

  assign start_ready = !busy;

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | cfg_load | busy;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // job length X*Y*Z*T in three steps, then the start pulse
  always_ff @(posedge gated_clk) begin
    sites_xy <= cfg_extents[7:0] * cfg_extents[15:8];
    sites_zt <= cfg_extents[23:16] * cfg_extents[31:24];
    sites_low <= sites_xy * sites_zt[7:0];
    sites_high <= sites_xy * sites_zt[15:8];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start_step <= '0;
      job_start <= 1'b0;
      job_sites <= '0;
    end else begin
      start_step <= {start_step[1:0], cfg_load};
      job_start <= start_step[2];
      if (start_step[2]) begin
        job_sites <= 32'(sites_low) + {sites_high, 8'd0};
      end
    end
  end

  // job state
  logic running;

  assign running = busy & (start_step == 3'd0) & !job_start;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (cfg_load) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (running & (sites_done == job_sites)) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // slot flags, each set and cleared in site order
  logic [2:0] link_set_slot;
  logic [2:0] link_clear_slot;
  logic       field_set_slot;
  logic       field_clear_slot;
  logic       block_set_slot;
  logic       block_clear_slot;
  logic       out_set_slot;
  logic       out_clear_slot;

  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      link_full <= '0;
      field_full <= '0;
      block_full <= '0;
      out_full <= '0;
      link_set_slot <= '0;
      link_clear_slot <= '0;
      field_set_slot <= 1'b0;
      field_clear_slot <= 1'b0;
      block_set_slot <= 1'b0;
      block_clear_slot <= 1'b0;
      out_set_slot <= 1'b0;
      out_clear_slot <= 1'b0;
    end else begin
      if (loader_done) begin
        link_full[link_set_slot] <= 1'b1;
        link_set_slot <= link_set_slot + 3'd1;
      end
      if (engine_release) begin
        link_full[link_clear_slot] <= 1'b0;
        link_clear_slot <= link_clear_slot + 3'd1;
      end

      if (engine_done) begin
        field_full[field_set_slot] <= 1'b1;
        field_set_slot <= !field_set_slot;
      end
      if (asm_release) begin
        field_full[field_clear_slot] <= 1'b0;
        field_clear_slot <= !field_clear_slot;
      end

      if (asm_done) begin
        block_full[block_set_slot] <= 1'b1;
        block_set_slot <= !block_set_slot;
      end
      if (factor_release) begin
        block_full[block_clear_slot] <= 1'b0;
        block_clear_slot <= !block_clear_slot;
      end

      if (factor_done) begin
        out_full[out_set_slot] <= 1'b1;
        out_set_slot <= !out_set_slot;
      end
      if (stream_release) begin
        out_full[out_clear_slot] <= 1'b0;
        out_clear_slot <= !out_clear_slot;
      end
    end
  end

  // link-read monitors: a bank's monitor starts at its read's address load
  // when idle and stops at that read's operand load; reads of either bank
  // return in order, so the loads of older reads are skipped. The worst
  // value is updated only when a measurement stops, so that a status copy
  // never carries a count still running
  logic [3:0] reads_in_flight;
  logic [1:0] link_running;
  logic [3:0] link_skip [2];
  logic [7:0] link_count [2];
  logic [7:0] link_worst [2];

  assign link_read_worst = {link_worst[1], link_worst[0]};

  always_ff @(posedge gated_clk) begin
    if (rst | cfg_load) begin
      reads_in_flight <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        link_running[bank] <= 1'b0;
        link_skip[bank] <= '0;
        link_count[bank] <= '0;
        link_worst[bank] <= '0;
      end
    end else begin
      reads_in_flight <= reads_in_flight + 4'(mon_addr_load[0]) + 4'(mon_addr_load[1]) - 4'(mon_operand_load);

      for (int bank = 0; bank < 2; bank++) begin
        if (link_running[bank]) begin
          if (link_count[bank] != 8'hFF) begin
            link_count[bank] <= link_count[bank] + 8'd1;
          end
          if (mon_operand_load) begin
            if (link_skip[bank] == 4'd0) begin
              link_running[bank] <= 1'b0;
              if (link_count[bank] > link_worst[bank]) begin
                link_worst[bank] <= link_count[bank];
              end
            end else begin
              link_skip[bank] <= link_skip[bank] - 4'd1;
            end
          end
        end else if (mon_addr_load[bank]) begin
          link_running[bank] <= 1'b1;
          link_count[bank] <= 8'd1;
          link_skip[bank] <= reads_in_flight - 4'(mon_operand_load);
        end
      end
    end
  end

  // pivot-loop monitors, one per row, in the same way
  logic [3:0] pivots_in_flight;
  logic [5:0] pivot_running;
  logic [3:0] pivot_skip [6];
  logic [7:0] pivot_count [6];
  logic [7:0] row_worst [6];

  for (genvar row = 0; row < 6; row++) begin : g_pivot_worst
    assign pivot_worst[8*row +: 8] = row_worst[row];
  end

  always_ff @(posedge gated_clk) begin
    if (rst | cfg_load) begin
      pivots_in_flight <= '0;
      for (int row = 0; row < 6; row++) begin
        pivot_running[row] <= 1'b0;
        pivot_skip[row] <= '0;
        pivot_count[row] <= '0;
        row_worst[row] <= '0;
      end
    end else begin
      pivots_in_flight <= pivots_in_flight + 4'(mon_pivot_load) - 4'(mon_pivot_done);

      for (int row = 0; row < 6; row++) begin
        if (pivot_running[row]) begin
          if (pivot_count[row] != 8'hFF) begin
            pivot_count[row] <= pivot_count[row] + 8'd1;
          end
          if (mon_pivot_done) begin
            if (pivot_skip[row] == 4'd0) begin
              pivot_running[row] <= 1'b0;
              if (pivot_count[row] > row_worst[row]) begin
                row_worst[row] <= pivot_count[row];
              end
            end else begin
              pivot_skip[row] <= pivot_skip[row] - 4'd1;
            end
          end
        end else if (mon_pivot_load & (mon_pivot_row == 3'(row))) begin
          pivot_running[row] <= 1'b1;
          pivot_count[row] <= 8'd1;
          pivot_skip[row] <= pivots_in_flight - 4'(mon_pivot_done);
        end
      end
    end
  end

endmodule
