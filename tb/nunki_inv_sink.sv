`timescale 1ns/1ps

module nunki_inv_sink (
  input  logic         clk,
  input  logic [127:0] inv_tdata,
  input  logic         inv_tvalid,
  input  logic         inv_tlast,
  output logic         inv_tready,
  input  logic         armed,
  input  logic         withdraw_allowed
);

  localparam int BEATS_PER_SITE = 21;

  logic [127:0] expected [$];

  // ready_percent: chance of inv_tready high, burst_permille: chance of a long low stretch
  int unsigned ready_percent;
  int unsigned burst_permille;
  logic hold;
  // with limited set, inv_tready stays low once beats reaches beat_limit
  logic limited;
  int unsigned beat_limit;
  int unsigned low_left;
  logic [31:0] random_state;

  // counts since the last restart
  int unsigned beats;
  int unsigned sites;
  int unsigned beat_in_site;
  int unsigned site_base;
  longint unsigned cycle;
  longint unsigned site_end_cycle [0:63];
  realtime site_end_time [0:63];
  int unsigned max_errors;
  int unsigned errors;

  logic previous_valid;
  logic previous_ready;
  logic previous_last;
  logic [127:0] previous_data;

  initial begin
    inv_tready = 1'b0;
    ready_percent = 100;
    burst_permille = 0;
    hold = 1'b0;
    limited = 1'b0;
    beat_limit = 0;
    low_left = 0;
    random_state = 32'h6C078965;
    beats = 0;
    sites = 0;
    beat_in_site = 0;
    site_base = 0;
    cycle = 0;
    max_errors = 1;
    errors = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_last = 1'b0;
    previous_data = '0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = (value * 32'h85EBCA6B) ^ 32'h6C078965;
    if (random_state == 0)
      random_state = 32'h6C078965;
  endtask

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    $fatal(1, "%s", text);
  endtask

  task automatic push(input logic [127:0] data);
    expected.push_back(data);
  endtask

  task automatic restart(input int unsigned first_site);
    beats = 0;
    sites = 0;
    beat_in_site = 0;
    site_base = first_site;
  endtask

  // drop what an abandoned job would have sent
  task automatic flush();
    expected.delete();
    beat_in_site = 0;
  endtask

  function automatic int unsigned outstanding();
    return expected.size();
  endfunction

  task automatic report_mismatch(input logic [127:0] want, input logic [127:0] got);
    int unsigned site;
    int unsigned word;
    site = site_base + sites;
    word = 2 * beat_in_site;
    $display("inverse mismatch: site %0d, beat %0d (words %0d and %0d), cycle %0d", site, beat_in_site, word, word + 1, cycle);
    $display("  expected %h %h", want[127:64], want[63:0]);
    $display("  received %h %h", got[127:64], got[63:0]);
  endtask

  always @(posedge clk) begin
    logic [127:0] want;
    cycle = cycle + 1;

    // a beat offered and not taken stays until a core reset closes the port
    if (armed && previous_valid && !previous_ready && !withdraw_allowed) begin
      if (inv_tvalid !== 1'b1)
        fail($sformatf("inv_tvalid fell at cycle %0d before its beat was taken", cycle));
      if (inv_tdata !== previous_data || inv_tlast !== previous_last)
        fail($sformatf("inverse beat changed at cycle %0d while inv_tready was low", cycle));
    end

    if (armed && inv_tvalid === 1'b1 && inv_tready) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected inverse beat at cycle %0d after %0d beats", cycle, beats));
      want = expected.pop_front();
      if (inv_tdata !== want) begin
        report_mismatch(want, inv_tdata);
        errors = errors + 1;
        if (errors >= max_errors)
          fail($sformatf("inverse beat of site %0d differs from the model", site_base + sites));
      end
      if (inv_tlast !== (beat_in_site == BEATS_PER_SITE - 1))
        fail($sformatf("inv_tlast is %b on beat %0d of site %0d", inv_tlast, beat_in_site, site_base + sites));
      beats = beats + 1;
      if (beat_in_site == BEATS_PER_SITE - 1) begin
        if (sites < 64) begin
          site_end_cycle[sites] = cycle;
          site_end_time[sites] = $realtime;
        end
        sites = sites + 1;
        beat_in_site = 0;
      end else begin
        beat_in_site = beat_in_site + 1;
      end
    end

    previous_valid = inv_tvalid === 1'b1;
    previous_ready = inv_tready;
    previous_data = inv_tdata;
    previous_last = inv_tlast;

    if (hold || (limited && beats >= beat_limit)) begin
      inv_tready <= 1'b0;
    end else if (low_left > 0) begin
      low_left = low_left - 1;
      inv_tready <= 1'b0;
    end else begin
      inv_tready <= (next_random() % 100) < ready_percent;
      if (burst_permille > 0 && (next_random() % 1000) < burst_permille)
        low_left = 10 + next_random() % 200;
    end
  end

endmodule
