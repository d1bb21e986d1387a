`timescale 1ns/1ps

module nunki_link_source (
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [127:0] link_tdata,
  output logic         link_tvalid,
  output logic         link_tlast,
  output logic         link_tuser,
  input  logic         link_tready
);

  // queued beat: bit 130 last beat of a job, 129 user, 128 last, 127:0 data
  logic [130:0] queue [$];
  logic [130:0] offered;

  // gap_percent: chance of an idle cycle before a beat, burst_permille: chance of a long gap
  int unsigned gap_percent;
  int unsigned burst_permille;
  int unsigned gap_left;
  int unsigned accepted;
  int unsigned job_ends;
  logic [31:0] random_state;

  // a source told to restart after a core reset offers its first new beat at the fifth core_clk edge after
  // core_rst_n rises, since the design takes a beat offered before then for one held from the abandoned job
  localparam int unsigned RESTART_EDGE = 5;
  int unsigned release_edges;
  logic restarting;

  initial begin
    link_tdata = '0;
    link_tvalid = 1'b0;
    link_tlast = 1'b0;
    link_tuser = 1'b0;
    offered = '0;
    gap_percent = 0;
    burst_permille = 0;
    gap_left = 0;
    accepted = 0;
    job_ends = 0;
    random_state = 32'h2545F491;
    release_edges = 0;
    restarting = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = (value * 32'h9E3779B9) ^ 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h2545F491;
  endtask

  task automatic push(input logic [127:0] data, input logic last, input logic user, input logic job_end);
    queue.push_back({job_end, user, last, data});
  endtask

  // keep at most count beats queued behind the offered one
  task automatic keep(input int unsigned count);
    while (queue.size() > count)
      void'(queue.pop_back());
  endtask

  // drop the queued beats and hold back new ones until the fifth edge after the core reset; the offered beat stays
  task automatic restart();
    queue.delete();
    restarting = 1'b1;
  endtask

  function automatic int unsigned pending();
    return queue.size() + (link_tvalid ? 1 : 0);
  endfunction

  // a beat once offered stays until it is taken, because AXI4-Stream lets only the source's own reset withdraw it
  always @(posedge clk) begin
    logic free;
    if (core_rst_n !== 1'b1)
      release_edges = 0;
    else if (release_edges < RESTART_EDGE)
      release_edges = release_edges + 1;
    if (release_edges == RESTART_EDGE)
      restarting = 1'b0;

    free = 1'b1;
    if (link_tvalid) begin
      if (link_tready === 1'b1) begin
        accepted = accepted + 1;
        if (offered[130])
          job_ends = job_ends + 1;
      end else begin
        free = 1'b0;
      end
    end

    if (free) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        link_tvalid <= 1'b0;
      end else if (restarting) begin
        link_tvalid <= 1'b0;
      end else if (queue.size() > 0 && (next_random() % 100) >= gap_percent) begin
        offered = queue.pop_front();
        link_tvalid <= 1'b1;
        link_tdata <= offered[127:0];
        link_tlast <= offered[128];
        link_tuser <= offered[129];
        if (burst_permille > 0 && (next_random() % 1000) < burst_permille)
          gap_left = 20 + next_random() % 300;
      end else begin
        link_tvalid <= 1'b0;
      end
    end
  end

endmodule
