module nunki_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [31:0]  job_sites,

  input  logic [127:0] link_tdata,
  input  logic         link_tvalid,
  input  logic         link_tlast,
  input  logic         link_tuser,
  output logic         link_tready,

  input  logic [7:0]   link_full,
  output logic         loader_done,
  output logic         frame_error,

  output logic [1:0]   wr_req,
  input  logic [1:0]   wr_ready,
  output logic [127:0] wr_data,
  output logic [8:0]   wr_macro_en,
  output logic [8:0]   wr_macro_hi,
  output logic [71:0]  wr_addr
);

  localparam int BEATS = 252;
  localparam int DEPTH = 3;

  logic         searching;
  logic         closed;
  logic         station_valid;
  logic [127:0] station_data;
  logic         station_last;
  logic         station_user;
  logic         station_held;
  logic         held;
  logic [7:0]   beat;
  logic [31:0]  sites_left;
  logic [127:0] queue [DEPTH];
  logic [1:0]   queue_count;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic         write_site_end;
  logic [7:0]   write_beat;
  logic [2:0]   write_slot;
  logic [3:0]   low_macro;
  logic [5:0]   low_link;

  // beat handling at the input station
  logic accept;
  logic counts;
  logic counting_after;
  logic last_accept;
  logic push;

  assign accept = link_tvalid & link_tready;
  assign counts = station_valid & !station_held & (!searching | station_user);
  assign push = counts;
  assign counting_after = !searching | (station_valid & !station_held & station_user);

  // tready is registered, so the beat that ends the job is found one edge
  // ahead from the count at the station
  assign last_accept = accept & counting_after & (sites_left == 32'd0)
                     & (counts ? (beat == 8'(BEATS - 2)) : (beat == 8'(BEATS - 1)));

  // write stage
  logic write_accept;
  logic pop;

  assign write_accept = |(wr_req & wr_ready);
  assign pop = (queue_count != 2'd0) & (!(|wr_req) | write_accept) & !link_full[write_slot];

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | job_start | link_tready | station_valid | (|wr_req) | pop | loader_done;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the link source is not reset with the core, and AXI4-Stream keeps an
  // offered beat offered until it is taken, so a beat offered when the core
  // reset ends belongs to the abandoned job: it is marked held until taken,
  // and the search discards it whatever its link_tuser
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b1;
    end else if (!link_tvalid | link_tready) begin
      held <= 1'b0;
    end
  end

  // input register station
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    station_data <= link_tdata;
    station_last <= link_tlast;
    station_user <= link_tuser;
    station_held <= held;
  end

  // ready, with room for every beat that may be in flight
  logic [1:0] queue_count_next;
  logic [2:0] queue_room_need;

  assign queue_count_next = queue_count + 2'(push) - 2'(pop);
  assign queue_room_need = 3'(queue_count_next) + 3'(link_tready);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      link_tready <= 1'b0;
    end else if (job_start) begin
      link_tready <= 1'b1;
    end else begin
      link_tready <= !closed & !last_accept & (queue_room_need < 3'(DEPTH));
    end
  end

  // job-start search, beat and site counts, framing check
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      searching <= 1'b0;
      closed <= 1'b1;
      beat <= '0;
      sites_left <= '0;
      frame_error <= 1'b0;
    end else if (job_start) begin
      searching <= 1'b1;
      closed <= 1'b0;
      beat <= '0;
      sites_left <= job_sites - 32'd1;
      frame_error <= 1'b0;
    end else begin
      if (last_accept) begin
        closed <= 1'b1;
      end

      if (station_valid & !station_held & station_user) begin
        searching <= 1'b0;
      end

      if (counts) begin
        if ((station_last != (beat == 8'(BEATS - 1))) | (station_user & !searching)) begin
          frame_error <= 1'b1;
        end

        if (beat == 8'(BEATS - 1)) begin
          beat <= '0;
          sites_left <= sites_left - 32'd1;
        end else begin
          beat <= beat + 8'd1;
        end
      end
    end
  end

  // skid queue
  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_tail <= (queue_tail == 2'(DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'(DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue[queue_tail] <= station_data;
    end
  end

  // word e of link l goes to macro e at address 64 slot + l; a beat's two
  // words go to macros e and e+1 mod 9
  logic [3:0] high_macro;
  logic [5:0] high_link;

  assign high_macro = (low_macro == 4'd8) ? 4'd0 : low_macro + 4'd1;
  assign high_link = (low_macro == 4'd8) ? low_link + 6'd1 : low_link;

  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      wr_req <= '0;
      write_site_end <= 1'b0;
      write_beat <= '0;
      write_slot <= '0;
      low_macro <= '0;
      low_link <= '0;
    end else begin
      if (write_accept) begin
        wr_req <= '0;
      end

      if (pop) begin
        wr_req <= write_slot[2] ? 2'b10 : 2'b01;
        write_site_end <= (write_beat == 8'(BEATS - 1));

        if (write_beat == 8'(BEATS - 1)) begin
          write_beat <= '0;
          write_slot <= write_slot + 3'd1;
          low_macro <= '0;
          low_link <= '0;
        end else begin
          write_beat <= write_beat + 8'd1;
          if (low_macro >= 4'd7) begin
            low_macro <= low_macro - 4'd7;
            low_link <= low_link + 6'd1;
          end else begin
            low_macro <= low_macro + 4'd2;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      wr_data <= queue[queue_head];
      for (int macro = 0; macro < 9; macro++) begin
        wr_macro_en[macro] <= (4'(macro) == low_macro) | (4'(macro) == high_macro);
        wr_macro_hi[macro] <= (4'(macro) == high_macro);
        wr_addr[8*macro +: 8] <= {write_slot[1:0], (4'(macro) == high_macro) ? high_link : low_link};
      end
    end
  end

  // slot full after the site's last write
  always_ff @(posedge gated_clk) begin
    if (rst | job_start) begin
      loader_done <= 1'b0;
    end else begin
      loader_done <= write_accept & write_site_end;
    end
  end

endmodule
