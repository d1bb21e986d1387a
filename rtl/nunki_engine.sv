module nunki_engine #(
  parameter int NUM_MULT = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   job_start,
  input  logic [31:0]            job_sites,
  input  logic [7:0]             link_full,
  output logic                   engine_release,
  output logic [1:0]             bank_rd_req,
  output logic [7:0]             bank_rd_addr,
  input  logic [575:0]           link_data,
  input  logic                   link_valid,
  output logic                   eng_req,
  output logic [NUM_MULT*32-1:0] eng_a,
  output logic [NUM_MULT*32-1:0] eng_b,
  input  logic                   fac_req,
  input  logic [NUM_MULT*32-1:0] product,
  input  logic                   product_eng,
  output logic                   fbuf_we,
  output logic [6:0]             fbuf_waddr,
  output logic [63:0]            fbuf_wdata,
  input  logic [1:0]             field_full,
  output logic                   engine_done,
  output logic                   mon_operand_load,
  output logic                   busy
);
  import nunki_pkg::*;

  localparam int LANES = NUM_MULT / 2;
  localparam int ROUNDS = 6 / LANES;
  localparam int STAGE_PRODUCT = MUL_LATENCY;
  localparam int STAGE_ARRIVE = STAGE_PRODUCT + 1 + ADD_LATENCY;
  localparam int STAGE_RESULT = STAGE_ARRIVE + ADD_LATENCY;

  // product kinds: W1 W2, P1 P2, W3 W4 and the trace third
  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] LEAF = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;
  localparam logic [1:0] TRACE = 2'd3;

  // lane l takes column and part of round r, so every lane shares the left operand
  function automatic logic [1:0] lane_column(logic [1:0] lane, logic [2:0] round);
    if (LANES == 1) begin
      return round[2:1];
    end else if (LANES == 2) begin
      return round[1:0];
    end
    return lane;
  endfunction

  function automatic logic lane_part(logic lane_odd, logic round_odd);
    if (LANES == 2) begin
      return lane_odd;
    end
    return round_odd;
  endfunction

  // clock gate
  logic gclk;
  logic field_busy;

  nunki_clock_gate u_gate (
    .clk(clk),
    .enable(field_busy | engine_done | job_start | rst),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  assign busy = field_busy;

  // link reads
  logic [3:0] link_ready;
  logic [3:0] link_pending;
  logic       read_issue;
  logic [1:0] read_target;

  nunki_engine_reader u_reader (
    .clk(gclk),
    .rst(rst),
    .job_start(job_start),
    .job_sites(job_sites),
    .link_full(link_full),
    .register_free(~link_ready & ~link_pending),
    .read_issue(read_issue),
    .read_target(read_target),
    .bank_rd_req(bank_rd_req),
    .bank_rd_addr(bank_rd_addr),
    .engine_release(engine_release)
  );

  // link operand registers W1 to W4, loaded in read order
  logic [575:0] link_matrix [4];
  logic [1:0]   arrival;

  always_ff @(posedge gclk) begin
    if (link_valid) begin
      link_matrix[arrival] <= link_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      mon_operand_load <= 1'b0;
    end else begin
      mon_operand_load <= link_valid;
    end
  end

  // fetch position: P1, P2 and the leaf of one group, then the next group
  logic        fetching;
  logic [1:0]  fetch_product;
  logic [1:0]  fetch_row;
  logic [1:0]  fetch_term;
  logic [2:0]  fetch_round;
  logic [1:0]  fetch_leaf;
  logic [2:0]  fetch_plane;
  logic        fetch_site_odd;
  logic [31:0] fetch_sites_left;
  logic        fetch_site_end;
  logic        left_ready;
  logic [8:0]  right_ready [2];

  logic        product_first;
  logic        product_done;
  logic        group_last;
  logic        elements_ready;
  logic        term_ready;
  logic        load_ok;
  logic        take_trace;
  logic        take_term;
  logic        tau_request;
  logic [31:0] tau_value;

  assign product_first = fetch_row == 2'd0 && fetch_term == 2'd0 && fetch_round == 3'd0;
  assign product_done = fetch_row == 2'd2 && fetch_term == 2'd2 && fetch_round == 3'(ROUNDS - 1);
  assign group_last = fetch_sites_left == 32'd1 && fetch_plane == 3'd5 && fetch_leaf == 2'd3;

  // a leaf term waits for both parts of the P2 element that each lane reads, decoded flat for timing
  always_comb begin
    elements_ready = left_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      logic element_ready;
      element_ready = 1'b0;
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          if (fetch_term == 2'(row) && lane_column(2'(lane), fetch_round) == 2'(column)
              && right_ready[0][3 * row + column] && right_ready[1][3 * row + column]) begin
            element_ready = 1'b1;
          end
        end
      end
      if (!element_ready) begin
        elements_ready = 1'b0;
      end
    end
  end

  // the last leaf of plane 0 starts the site's field, which needs the slot
  always_comb begin
    case (fetch_product)
      FIRST: term_ready = link_ready[0] && link_ready[1];
      SECOND: term_ready = link_ready[2] && link_ready[3];
      default: term_ready = elements_ready && !(fetch_plane == 3'd0 && fetch_leaf == 2'd3 && field_full[fetch_site_odd]);
    endcase
  end

  assign load_ok = !eng_req || !fac_req;
  assign take_trace = load_ok && tau_request;
  assign take_term = load_ok && !tau_request && fetching && term_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fetching <= 1'b0;
      fetch_product <= FIRST;
      fetch_row <= '0;
      fetch_term <= '0;
      fetch_round <= '0;
      fetch_leaf <= '0;
      fetch_plane <= '0;
      fetch_site_odd <= 1'b0;
      fetch_sites_left <= '0;
      fetch_site_end <= 1'b0;
    end else if (job_start) begin
      fetching <= job_sites != '0;
      fetch_product <= FIRST;
      fetch_row <= '0;
      fetch_term <= '0;
      fetch_round <= '0;
      fetch_leaf <= '0;
      fetch_plane <= '0;
      fetch_site_odd <= 1'b0;
      fetch_sites_left <= job_sites;
      fetch_site_end <= 1'b0;
    end else begin
      // the site count moves a cycle after the site's last fetch, long before the next site ends
      fetch_site_end <= 1'b0;
      if (fetch_site_end) begin
        fetch_sites_left <= fetch_sites_left - 32'd1;
      end

      if (take_term) begin
        fetch_row <= fetch_row == 2'd2 ? 2'd0 : fetch_row + 2'd1;
        if (fetch_row == 2'd2) begin
          fetch_term <= fetch_term == 2'd2 ? 2'd0 : fetch_term + 2'd1;
          if (fetch_term == 2'd2) begin
            fetch_round <= fetch_round == 3'(ROUNDS - 1) ? 3'd0 : fetch_round + 3'd1;
          end
        end
        if (product_done) begin
          case (fetch_product)
            FIRST: begin
              fetch_product <= SECOND;
            end
            SECOND: begin
              fetch_product <= LEAF;
            end
            default: begin
              fetch_product <= FIRST;
              fetch_leaf <= fetch_leaf + 2'd1;
              if (fetch_leaf == 2'd3) begin
                fetch_plane <= fetch_plane == 3'd5 ? 3'd0 : fetch_plane + 3'd1;
                if (fetch_plane == 3'd5) begin
                  fetch_site_odd <= ~fetch_site_odd;
                  fetch_site_end <= 1'b1;
                end
              end
              if (group_last) begin
                fetching <= 1'b0;
              end
            end
          endcase
        end
      end
    end
  end

  // operand register states
  always_ff @(posedge gclk) begin
    if (rst || job_start) begin
      link_ready <= '0;
      link_pending <= '0;
      arrival <= '0;
    end else begin
      if (read_issue) begin
        link_pending[read_target] <= 1'b1;
      end
      if (link_valid) begin
        link_ready[arrival] <= 1'b1;
        link_pending[arrival] <= 1'b0;
        arrival <= arrival + 2'd1;
      end
      if (take_term && product_done && fetch_product == FIRST) begin
        link_ready[1:0] <= 2'b00;
      end
      if (take_term && product_done && fetch_product == SECOND) begin
        link_ready[3:2] <= 2'b00;
      end
    end
  end

  // operand selection, conjugate-transposed links read transposed with the imaginary part negated
  logic [575:0] left_product;
  logic [575:0] right_product;
  logic [3:0]   conjugate;
  logic         conjugate_x;
  logic         conjugate_y;
  logic [575:0] x_matrix;
  logic [575:0] y_matrix;
  logic [3:0]   x_index;
  logic [63:0]  x_word;

  // conjugated links of the leaf, W1 in bit 0
  always_comb begin
    case (fetch_leaf)
      2'd0: conjugate = 4'b1100;
      2'd1: conjugate = 4'b0110;
      2'd2: conjugate = 4'b0011;
      default: conjugate = 4'b1001;
    endcase
    case (fetch_product)
      FIRST: begin
        x_matrix = link_matrix[0];
        y_matrix = link_matrix[1];
        conjugate_x = conjugate[0];
        conjugate_y = conjugate[1];
      end
      SECOND: begin
        x_matrix = link_matrix[2];
        y_matrix = link_matrix[3];
        conjugate_x = conjugate[2];
        conjugate_y = conjugate[3];
      end
      default: begin
        x_matrix = left_product;
        y_matrix = right_product;
        conjugate_x = 1'b0;
        conjugate_y = 1'b0;
      end
    endcase
  end

  assign x_index = conjugate_x ? 4'd3 * {2'b00, fetch_term} + {2'b00, fetch_row} : 4'd3 * {2'b00, fetch_row} + {2'b00, fetch_term};
  assign x_word = x_matrix[64 * x_index +: 64];

  logic [NUM_MULT*32-1:0] term_a;
  logic [NUM_MULT*32-1:0] term_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [1:0]  column;
    logic        part;
    logic [3:0]  y_index;
    logic [63:0] y_word;
    logic [31:0] y_imaginary;

    assign column = lane_column(2'(lane), fetch_round);
    assign part = lane_part(1'(lane), fetch_round[0]);
    assign y_index = conjugate_y ? 4'd3 * {2'b00, column} + {2'b00, fetch_term} : 4'd3 * {2'b00, fetch_term} + {2'b00, column};
    assign y_word = y_matrix[64 * y_index +: 64];
    assign y_imaginary = y_word[63:32] ^ {conjugate_y, 31'b0};

    // the real part subtracts x.im y.im, so that product enters negated
    assign term_a[64*lane +: 32] = x_word[31:0];
    assign term_a[64*lane+32 +: 32] = x_word[63:32] ^ {conjugate_x ^ ~part, 31'b0};
    assign term_b[64*lane +: 32] = part ? y_imaginary : y_word[31:0];
    assign term_b[64*lane+32 +: 32] = part ? y_word[31:0] : y_imaginary;
  end

  // issue register
  logic [1:0] issue_kind;
  logic [1:0] issue_term;
  logic [1:0] issue_row;
  logic [2:0] issue_round;
  logic       issue_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      eng_req <= 1'b0;
      eng_a <= '0;
      eng_b <= '0;
      issue_kind <= FIRST;
      issue_term <= '0;
      issue_row <= '0;
      issue_round <= '0;
      issue_last <= 1'b0;
    end else if (load_ok) begin
      eng_req <= take_trace || take_term;
      if (take_trace) begin
        eng_a <= {term_a[NUM_MULT*32-1:32], tau_value};
        eng_b <= {term_b[NUM_MULT*32-1:32], THIRD};
        issue_kind <= TRACE;
        issue_last <= 1'b0;
      end else if (take_term) begin
        eng_a <= term_a;
        eng_b <= term_b;
        issue_kind <= fetch_product;
        issue_term <= fetch_term;
        issue_row <= fetch_row;
        issue_round <= fetch_round;
        issue_last <= product_done;
      end
    end
  end

  // tags travel beside the array and the adders
  logic [1:0] tag_kind [STAGE_RESULT+1];
  logic [1:0] tag_term [STAGE_RESULT+1];
  logic [1:0] tag_row [STAGE_RESULT+1];
  logic [2:0] tag_round [STAGE_RESULT+1];
  logic       tag_last [STAGE_RESULT+1];
  logic [STAGE_RESULT:STAGE_PRODUCT+1] tag_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int stage = 0; stage <= STAGE_RESULT; stage++) begin
        tag_kind[stage] <= FIRST;
        tag_term[stage] <= '0;
        tag_row[stage] <= '0;
        tag_round[stage] <= '0;
        tag_last[stage] <= 1'b0;
      end
    end else begin
      tag_kind[0] <= issue_kind;
      tag_term[0] <= issue_term;
      tag_row[0] <= issue_row;
      tag_round[0] <= issue_round;
      tag_last[0] <= issue_last;
      for (int stage = 1; stage <= STAGE_RESULT; stage++) begin
        tag_kind[stage] <= tag_kind[stage-1];
        tag_term[stage] <= tag_term[stage-1];
        tag_row[stage] <= tag_row[stage-1];
        tag_round[stage] <= tag_round[stage-1];
        tag_last[stage] <= tag_last[stage-1];
      end
    end
  end

  logic trace_valid;
  logic term_valid;

  assign trace_valid = product_eng && tag_kind[STAGE_PRODUCT] == TRACE;
  assign term_valid = product_eng && tag_kind[STAGE_PRODUCT] != TRACE;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGE_RESULT-1:STAGE_PRODUCT+1], term_valid};
    end
  end

  // products are registered on entry, so the array's result bus does not feed the adders directly
  logic [NUM_MULT*32-1:0] product_held;

  always_ff @(posedge gclk) begin
    product_held <= product;
  end

  // lanes: combining and summing adders
  logic [31:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nunki_engine_lane u_lane (
      .clk(gclk),
      .rst(rst),
      .product(product_held[64*lane +: 64]),
      .ahead_valid(tag_valid[STAGE_ARRIVE-1]),
      .ahead_term(tag_term[STAGE_ARRIVE-1]),
      .ahead_row(tag_row[STAGE_ARRIVE-1]),
      .arrive_valid(tag_valid[STAGE_ARRIVE]),
      .arrive_term(tag_term[STAGE_ARRIVE]),
      .arrive_row(tag_row[STAGE_ARRIVE]),
      .early_valid(tag_valid[STAGE_RESULT-1]),
      .early_term(tag_term[STAGE_RESULT-1]),
      .early_row(tag_row[STAGE_RESULT-1]),
      .result_valid(tag_valid[STAGE_RESULT]),
      .result_term(tag_term[STAGE_RESULT]),
      .result_row(tag_row[STAGE_RESULT]),
      .sum(lane_sum[lane])
    );
  end

  // results: P1, P2 or a leaf
  logic       result_final;
  logic       result_left_last;
  logic [1:0] result_kind;
  logic [1:0] result_leaf;

  assign result_final = tag_valid[STAGE_RESULT] && tag_term[STAGE_RESULT] == 2'd2;
  assign result_kind = tag_kind[STAGE_RESULT];
  assign result_left_last = result_final && tag_last[STAGE_RESULT] && result_kind == FIRST;

  always_ff @(posedge gclk) begin
    if (rst || job_start) begin
      result_leaf <= '0;
    end else if (result_final && tag_last[STAGE_RESULT] && result_kind == LEAF) begin
      result_leaf <= result_leaf + 2'd1;
    end
  end

  logic [3:0] result_element [LANES];
  logic       result_part [LANES];
  logic [4:0] result_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_element[lane] = 4'd3 * {2'b00, tag_row[STAGE_RESULT]} + {2'b00, lane_column(2'(lane), tag_round[STAGE_RESULT])};
    assign result_part[lane] = lane_part(1'(lane), tag_round[STAGE_RESULT][0]);
    assign result_word[lane] = {result_element[lane], result_part[lane]};
  end

  // writes decode the 32-bit word: Verilator misreads Yosys's netlist of a variable part-select write
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 18; word++) begin
        if (result_final && result_kind == FIRST && result_word[lane] == 5'(word)) begin
          left_product[32 * word +: 32] <= lane_sum[lane];
        end
        if (result_final && result_kind == SECOND && result_word[lane] == 5'(word)) begin
          right_product[32 * word +: 32] <= lane_sum[lane];
        end
      end
    end
  end

  // P1 stands after its last result, each part of a P2 element after its own
  always_ff @(posedge gclk) begin
    if (rst || job_start) begin
      left_ready <= 1'b0;
      right_ready[0] <= '0;
      right_ready[1] <= '0;
    end else begin
      if (take_term && product_first && fetch_product == FIRST) begin
        left_ready <= 1'b0;
      end
      if (result_left_last) begin
        left_ready <= 1'b1;
      end
      if (take_term && product_first && fetch_product == SECOND) begin
        right_ready[0] <= '0;
        right_ready[1] <= '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_final && result_kind == SECOND) begin
          right_ready[result_part[lane]][result_element[lane]] <= 1'b1;
        end
      end
    end
  end

  // leaf sums: L1 is stored, L2 to L4 are added in order
  logic [575:0] leaf_sum;
  logic         accumulate;
  logic         field_valid;
  logic [31:0]  field_a;
  logic [31:0]  field_b;
  logic         field_start;
  logic [31:0]  accumulate_sum [LANES];
  logic [ADD_LATENCY:0] accumulate_valid;
  logic [ADD_LATENCY:0] accumulate_end;
  logic [3:0]   accumulate_element [LANES][ADD_LATENCY+1];
  logic         accumulate_part [LANES][ADD_LATENCY+1];

  assign accumulate = result_final && result_kind == LEAF && result_leaf != 2'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      accumulate_valid <= '0;
      accumulate_end <= '0;
    end else begin
      accumulate_valid <= {accumulate_valid[ADD_LATENCY-1:0], accumulate};
      accumulate_end <= {accumulate_end[ADD_LATENCY-1:0], tag_last[STAGE_RESULT] && result_leaf == 2'd3};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulate
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    // lane 0's adder also forms the field strength. The field step reads the leaf sum before the
    // next plane's L1 is stored two products later, and has the adder before that plane's first add
    // five products later. The bench asserts both.
    always_ff @(posedge gclk) begin
      if (lane == 0 && field_valid) begin
        operand_a <= field_a;
        operand_b <= field_b;
      end else begin
        operand_a <= leaf_sum[64 * result_element[lane] + 32 * result_part[lane] +: 32];
        operand_b <= lane_sum[lane];
      end
    end

    nunki_fp_add u_accumulate (
      .clk(gclk),
      .a(operand_a),
      .b(operand_b),
      .sum(accumulate_sum[lane])
    );

    always_ff @(posedge gclk) begin
      accumulate_element[lane][0] <= result_element[lane];
      accumulate_part[lane][0] <= result_part[lane];
      for (int stage = 1; stage <= ADD_LATENCY; stage++) begin
        accumulate_element[lane][stage] <= accumulate_element[lane][stage-1];
        accumulate_part[lane][stage] <= accumulate_part[lane][stage-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 18; word++) begin
        if (result_final && result_kind == LEAF && result_leaf == 2'd0 && result_word[lane] == 5'(word)) begin
          leaf_sum[32 * word +: 32] <= lane_sum[lane];
        end
        if (accumulate_valid[ADD_LATENCY] && {accumulate_element[lane][ADD_LATENCY], accumulate_part[lane][ADD_LATENCY]} == 5'(word)) begin
          leaf_sum[32 * word +: 32] <= accumulate_sum[lane];
        end
      end
    end
  end

  assign field_start = accumulate_valid[ADD_LATENCY] && accumulate_end[ADD_LATENCY];

  // field strength and field buffer writes
  nunki_engine_field u_field (
    .clk(gclk),
    .rst(rst),
    .job_start(job_start),
    .job_sites(job_sites),
    .start(field_start),
    .leaf_sum(leaf_sum),
    .adder_valid(field_valid),
    .adder_a(field_a),
    .adder_b(field_b),
    .adder_sum(accumulate_sum[0]),
    .tau_request(tau_request),
    .tau_value(tau_value),
    .tau_taken(take_trace),
    .tau_valid(trace_valid),
    .tau_product(product[31:0]),
    .fbuf_we(fbuf_we),
    .fbuf_waddr(fbuf_waddr),
    .fbuf_wdata(fbuf_wdata),
    .engine_done(engine_done),
    .busy(field_busy)
  );

endmodule
