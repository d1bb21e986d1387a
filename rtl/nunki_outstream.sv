module nunki_outstream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_start,

  input  logic [1:0]   out_full,
  output logic         stream_release,
  output logic [31:0]  sites_done,

  output logic         obuf_rreq,
  output logic [6:0]   obuf_raddr,
  input  logic         obuf_rgrant,
  input  logic [63:0]  obuf_rdata,

  output logic [127:0] inv_tdata,
  output logic         inv_tvalid,
  output logic         inv_tlast,
  input  logic         inv_tready
);

  localparam int WORDS = 42;

  logic         read_slot;
  logic [5:0]   read_word;
  logic         beat_open;
  logic [1:0]   beats_held;
  logic         low_arriving;
  logic         high_arriving;
  logic         high_last;
  logic [63:0]  low_word;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;

  // a beat takes a place from its low word's read until it leaves the port,
  // and the output register and the spare register are the two places
  logic low_read;

  assign low_read = !read_word[0];
  assign obuf_rreq = out_full[read_slot] & (!low_read | (2'(beats_held) + 2'(beat_open) < 2'd2));
  assign obuf_raddr = {read_slot, read_word};

  logic take;
  logic push;
  logic [127:0] beat_data;

  assign take = inv_tvalid & inv_tready;
  assign push = high_arriving;
  assign beat_data = {obuf_rdata, low_word};

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | job_start | obuf_rreq | beat_open | low_arriving | high_arriving
                | inv_tvalid | spare_valid | stream_release;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read words in stream order, two per beat
  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      read_slot <= 1'b0;
      read_word <= '0;
      beat_open <= 1'b0;
      low_arriving <= 1'b0;
      high_arriving <= 1'b0;
      high_last <= 1'b0;
    end else begin
      low_arriving <= obuf_rgrant & low_read;
      high_arriving <= obuf_rgrant & !low_read;
      high_last <= (read_word == 6'(WORDS - 1));

      if (obuf_rgrant) begin
        if (read_word == 6'(WORDS - 1)) begin
          read_word <= '0;
          read_slot <= !read_slot;
        end else begin
          read_word <= read_word + 6'd1;
        end
      end

      if (obuf_rgrant & low_read) begin
        beat_open <= 1'b1;
      end else if (push) begin
        beat_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (low_arriving) begin
      low_word <= obuf_rdata;
    end
  end

  // output register and spare register, stable while the sink stalls
  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      inv_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      beats_held <= '0;
    end else begin
      beats_held <= beats_held + 2'(push) - 2'(take);

      if (take & spare_valid) begin
        spare_valid <= push;
      end else if (take) begin
        inv_tvalid <= push;
      end else if (inv_tvalid) begin
        if (push) begin
          spare_valid <= 1'b1;
        end
      end else begin
        inv_tvalid <= push;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take & spare_valid) begin
      inv_tdata <= spare_data;
    end else if ((take | !inv_tvalid) & push) begin
      inv_tdata <= beat_data;
    end

    if (push & ((inv_tvalid & !take) | spare_valid)) begin
      spare_data <= beat_data;
    end
  end

  // the last flags are control outputs, so they are known from reset on
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      inv_tlast <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (take & spare_valid) begin
        inv_tlast <= spare_last;
      end else if ((take | !inv_tvalid) & push) begin
        inv_tlast <= high_last;
      end

      if (push & ((inv_tvalid & !take) | spare_valid)) begin
        spare_last <= high_last;
      end
    end
  end

  // site finished on the port
  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      stream_release <= 1'b0;
      sites_done <= '0;
    end else begin
      stream_release <= take & inv_tlast;
      if (take & inv_tlast) begin
        sites_done <= sites_done + 32'd1;
      end
    end
  end

endmodule
