module nunki_factor #(
  parameter int NUM_MULT = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   job_start,
  input  logic [31:0]            job_sites,
  output logic                   bbuf_rreq,
  output logic [6:0]             bbuf_raddr,
  input  logic                   bbuf_rgrant,
  input  logic [63:0]            bbuf_rdata,
  input  logic [1:0]             block_full,
  output logic                   factor_release,
  output logic                   obuf_we,
  output logic [6:0]             obuf_waddr,
  output logic [63:0]            obuf_wdata,
  input  logic [1:0]             out_full,
  output logic                   factor_done,
  output logic                   fac_req,
  output logic [NUM_MULT*32-1:0] fac_a,
  output logic [NUM_MULT*32-1:0] fac_b,
  input  logic [NUM_MULT*32-1:0] product,
  input  logic                   product_fac,
  output logic                   mon_pivot_load,
  output logic                   mon_pivot_done,
  output logic [2:0]             mon_pivot_row,
  output logic                   busy
);
  import nunki_pkg::*;

  // tag stages behind the issue cycle, each adder behind its own operand registers
  localparam int STAGE_PRODUCT = MUL_LATENCY + 1;
  localparam int STAGE_COMBINED = STAGE_PRODUCT + 1 + ADD_LATENCY;
  localparam int STAGE_RESULT = STAGE_COMBINED + 1 + ADD_LATENCY;

  // one chain term per slot, so the accumulator feeds itself back
  localparam int SLOT_CYCLES = ADD_LATENCY + 1;
  localparam int PIVOT_IDLE = 15;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SITE,
    S_LOAD,
    S_TASK,
    S_START,
    S_ADDRESS,
    S_FETCH,
    S_SLOT,
    S_PIVOT,
    S_SCALE,
    S_DRAIN,
    S_FINISH
  } state_t;

  // work items of one block in order
  typedef enum logic [3:0] {
    WORK_UNSCALED,
    WORK_PIVOT,
    WORK_NEGATE,
    WORK_INVERSE,
    WORK_SCALED,
    WORK_OFFDIAG,
    WORK_LASTCOL,
    WORK_DIAG,
    WORK_CORNER
  } work_t;

  typedef enum logic [1:0] {
    OP_SCALE,
    OP_REAL,
    OP_RE,
    OP_IM
  } operation_t;

  typedef enum logic [2:0] {
    DEST_SCALED,
    DEST_UNSCALED,
    DEST_PIVOT,
    DEST_INIT,
    DEST_OUT
  } destination_t;

  typedef struct packed {
    logic         valid;
    operation_t   operation;
    logic         first;
    logic         last;
    logic         subtract;
    logic         negate;
    logic         monitor;
    destination_t destination;
    logic [4:0]   index;
  } tag_t;

  function automatic logic [3:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    logic [3:0] base;
    case (row)
      3'd2: base = 4'd1;
      3'd3: base = 4'd3;
      3'd4: base = 4'd6;
      3'd5: base = 4'd10;
      default: base = 4'd0;
    endcase
    return base + {1'b0, column};
  endfunction

  function automatic logic [4:0] upper_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] base;
    case (row)
      3'd1: base = 5'd5;
      3'd2: base = 5'd9;
      3'd3: base = 5'd12;
      3'd4: base = 5'd14;
      3'd5: base = 5'd15;
      default: base = 5'd0;
    endcase
    return base + {2'b0, column};
  endfunction

  // clock gate
  logic gclk;
  logic gate_enable;

  nunki_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  // local reset and start pulse, both taken one cycle late
  logic reset;
  logic start;

  always_ff @(posedge gclk) begin
    reset <= rst;
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= job_start;
    end
  end

  // control state
  state_t      state;
  work_t       work;
  logic [2:0]  row;
  logic [2:0]  column;
  logic [2:0]  term;
  logic        first_pending;
  logic [1:0]  phase;
  logic        chirality;
  logic [31:0] remaining;
  logic [31:0] remaining_less;
  logic        remaining_low_zero;
  logic        slot;

  // remaining changes only at a start or a site end, so the decrement has settled long before
  // it is used; it goes in halves with a registered borrow to keep every path short
  always_ff @(posedge gclk) begin
    remaining_low_zero <= remaining[15:0] == 16'd0;
    remaining_less[15:0] <= remaining[15:0] - 16'd1;
    remaining_less[31:16] <= remaining_low_zero ? remaining[31:16] - 16'd1 : remaining[31:16];
  end

  // block load counters
  logic [4:0] load_count;
  logic [2:0] load_row;
  logic [2:0] load_column;
  logic       capture;
  logic       capture_last;
  logic [2:0] capture_row;
  logic [2:0] capture_column;

  // issue registers, stage 0 of the tag pipeline
  tag_t        issue;
  logic        issue_conjugate;
  logic        issue_reciprocal;
  logic [63:0] operand_scaled;
  logic [63:0] operand_unscaled;
  logic [31:0] operand_reciprocal;

  tag_t stage [1:STAGE_RESULT];

  // working words of one block
  logic [63:0] scaled_words [0:14];
  logic [63:0] unscaled_words [0:14];
  logic [31:0] diagonal_words [0:5];
  logic [63:0] chain_init;
  logic [31:0] result_real;

  // pivot loop
  logic [31:0] pivot;
  logic [31:0] reciprocal;
  logic [3:0]  pivot_count;
  logic [2:0]  pivot_row;

  nunki_recip u_recip (
    .clk(gclk),
    .d(pivot),
    .r(reciprocal)
  );

  // in flight
  logic in_flight;

  always_comb begin
    in_flight = issue.valid;
    for (int s = 1; s <= STAGE_RESULT; s++) begin
      in_flight = in_flight | stage[s].valid;
    end
  end

  // chain terms, term is the next one to fetch
  logic [2:0] term_first;
  logic [2:0] term_last;
  logic [3:0] term_scaled_address;
  logic [3:0] term_unscaled_address;
  tag_t       chain_tag;
  logic       chain_conjugate;

  always_comb begin
    case (work)
      WORK_INVERSE: begin
        term_first = column + 3'd1;
        term_last = row - 3'd1;
        term_scaled_address = lower_index(row, term);
        term_unscaled_address = lower_index(term, column);
      end
      WORK_OFFDIAG, WORK_DIAG: begin
        term_first = column + 3'd1;
        term_last = 3'd5;
        term_scaled_address = lower_index(term, column);
        term_unscaled_address = lower_index(term, row);
      end
      default: begin
        term_first = 3'd0;
        term_last = column - 3'd1;
        term_scaled_address = lower_index(row, term);
        term_unscaled_address = lower_index(column, term);
      end
    endcase
  end

  always_comb begin
    chain_tag = '0;
    chain_tag.valid = 1'b1;
    chain_tag.operation = (work == WORK_PIVOT || work == WORK_DIAG) ? OP_REAL : OP_RE;
    chain_tag.first = first_pending;
    chain_tag.last = term == term_last;
    chain_tag.subtract = work == WORK_UNSCALED || work == WORK_PIVOT;
    chain_tag.negate = work == WORK_INVERSE;
    case (work)
      WORK_PIVOT: begin
        chain_tag.destination = DEST_PIVOT;
      end
      WORK_OFFDIAG, WORK_DIAG: begin
        chain_tag.destination = DEST_OUT;
        chain_tag.index = upper_index(row, column);
      end
      default: begin
        chain_tag.destination = DEST_UNSCALED;
        chain_tag.index = {1'b0, lower_index(row, column)};
      end
    endcase
    chain_conjugate = work != WORK_INVERSE;
  end

  // scale groups: the pivot column, all of Y, the last column of Z; row and term name the element
  logic       scale_more;
  logic [2:0] scale_next_row;
  logic [2:0] scale_next_term;
  tag_t       scale_tag;
  logic [3:0] scale_unscaled_address;
  logic [2:0] scale_diagonal_address;

  always_comb begin
    scale_next_row = row + 3'd1;
    scale_next_term = 3'd0;
    case (work)
      WORK_SCALED: begin
        scale_more = term + 3'd1 < row || row < 3'd5;
        if (term + 3'd1 < row) begin
          scale_next_row = row;
          scale_next_term = term + 3'd1;
        end
      end
      WORK_LASTCOL: begin
        scale_more = row < 3'd4;
      end
      default: begin
        scale_more = row < 3'd5;
      end
    endcase
  end

  always_comb begin
    scale_tag = '0;
    scale_tag.valid = 1'b1;
    scale_tag.operation = OP_SCALE;
    case (work)
      WORK_SCALED: begin
        scale_tag.destination = DEST_SCALED;
        scale_tag.index = {1'b0, lower_index(row, term)};
        scale_unscaled_address = lower_index(row, term);
        scale_diagonal_address = row;
      end
      WORK_LASTCOL: begin
        scale_tag.destination = DEST_OUT;
        scale_tag.index = upper_index(row, 3'd5);
        scale_unscaled_address = lower_index(3'd5, row);
        scale_diagonal_address = 3'd5;
      end
      default: begin
        scale_tag.destination = DEST_SCALED;
        scale_tag.index = {1'b0, lower_index(row, column)};
        scale_unscaled_address = lower_index(row, column);
        scale_diagonal_address = column;
      end
    endcase
  end

  // read ports, every address registered a cycle ahead of its read
  logic [3:0]  next_scaled_address;
  logic [3:0]  next_unscaled_address;
  logic [2:0]  next_diagonal_address;
  logic [3:0]  scaled_address;
  logic [3:0]  unscaled_address;
  logic [2:0]  diagonal_address;
  logic [63:0] scaled_read;
  logic [63:0] unscaled_read;
  logic [31:0] diagonal_read;

  always_comb begin
    next_scaled_address = term_scaled_address;
    next_unscaled_address = term_unscaled_address;
    next_diagonal_address = scale_diagonal_address;
    case (state)
      S_TASK: begin
        next_scaled_address = lower_index(row, column);
        next_unscaled_address = lower_index(row, column);
        case (work)
          WORK_PIVOT: begin
            next_diagonal_address = column;
          end
          WORK_OFFDIAG: begin
            next_unscaled_address = lower_index(column, row);
            next_diagonal_address = column;
          end
          WORK_DIAG: begin
            next_diagonal_address = row;
          end
          WORK_CORNER: begin
            next_diagonal_address = 3'd5;
          end
          WORK_SCALED: begin
            next_unscaled_address = lower_index(3'd1, 3'd0);
            next_diagonal_address = 3'd1;
          end
          WORK_LASTCOL: begin
            next_unscaled_address = lower_index(3'd5, 3'd0);
            next_diagonal_address = 3'd5;
          end
          default: begin
          end
        endcase
      end
      S_PIVOT, S_SCALE: begin
        next_unscaled_address = scale_unscaled_address;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    scaled_address <= next_scaled_address;
    unscaled_address <= next_unscaled_address;
    diagonal_address <= next_diagonal_address;
  end

  // addresses past the arrays never occur; they read zero so that the netlist and simulation agree
  assign scaled_read = (scaled_address < 4'd15) ? scaled_words[scaled_address] : 64'h0;
  assign unscaled_read = (unscaled_address < 4'd15) ? unscaled_words[unscaled_address] : 64'h0;
  assign diagonal_read = (diagonal_address < 3'd6) ? diagonal_words[diagonal_address] : 32'h0;

  // next work item
  work_t      next_work;
  logic [2:0] next_row;
  logic [2:0] next_column;
  logic [2:0] distance;
  assign distance = row - column;

  always_comb begin
    next_work = work;
    next_row = row;
    next_column = column;
    case (work)
      WORK_UNSCALED: begin
        if (row < 3'd5) begin
          next_row = row + 3'd1;
        end else begin
          next_work = WORK_PIVOT;
          next_row = column;
        end
      end
      WORK_PIVOT: begin
        if (column < 3'd4) begin
          next_work = WORK_UNSCALED;
          next_column = column + 3'd1;
          next_row = column + 3'd2;
        end else if (column == 3'd4) begin
          next_column = 3'd5;
          next_row = 3'd5;
        end else begin
          next_work = WORK_NEGATE;
          next_row = 3'd1;
          next_column = 3'd0;
        end
      end
      WORK_NEGATE: begin
        if (column < 3'd4) begin
          next_row = row + 3'd1;
          next_column = column + 3'd1;
        end else begin
          next_work = WORK_INVERSE;
          next_row = 3'd2;
          next_column = 3'd0;
        end
      end
      WORK_INVERSE: begin
        if (row < 3'd5) begin
          next_row = row + 3'd1;
          next_column = column + 3'd1;
        end else if (distance < 3'd5) begin
          next_row = distance + 3'd1;
          next_column = 3'd0;
        end else begin
          next_work = WORK_SCALED;
        end
      end
      WORK_SCALED: begin
        next_work = WORK_OFFDIAG;
        next_row = 3'd0;
        next_column = 3'd1;
      end
      WORK_OFFDIAG: begin
        if (row + 3'd1 < column) begin
          next_row = row + 3'd1;
        end else if (column < 3'd4) begin
          next_row = 3'd0;
          next_column = column + 3'd1;
        end else begin
          next_work = WORK_LASTCOL;
        end
      end
      WORK_LASTCOL: begin
        next_work = WORK_DIAG;
        next_row = 3'd0;
        next_column = 3'd0;
      end
      WORK_DIAG: begin
        if (row < 3'd4) begin
          next_row = row + 3'd1;
          next_column = column + 3'd1;
        end else begin
          next_work = WORK_CORNER;
        end
      end
      default: begin
      end
    endcase
  end

  // back end taps
  tag_t product_tag;
  tag_t combined_tag;
  tag_t result_tag;
  assign product_tag = stage[STAGE_PRODUCT];
  assign combined_tag = stage[STAGE_COMBINED];
  assign result_tag = stage[STAGE_RESULT];

  // combining adder behind the station, fsub for the real part
  logic [31:0] product_real;
  logic [31:0] product_imag;
  logic [31:0] combine_sum;

  always_ff @(posedge gclk) begin
    product_real <= product[31:0];
    product_imag <= product[63:32] ^ ((product_tag.operation == OP_IM) ? 32'h0 : SIGN_BIT);
  end

  nunki_fp_add u_combine (
    .clk(gclk),
    .a(product_real),
    .b(product_imag),
    .sum(combine_sum)
  );

  // accumulating adder, fed back from its own output through its operand register
  logic [31:0] start_part;
  logic [31:0] accumulate_a;
  logic [31:0] accumulate_b;
  logic [31:0] accumulate_sum;
  assign start_part = (combined_tag.operation == OP_IM) ? chain_init[63:32] : chain_init[31:0];

  always_ff @(posedge gclk) begin
    accumulate_a <= combined_tag.first ? start_part : accumulate_sum;
    accumulate_b <= combine_sum ^ (combined_tag.subtract ? SIGN_BIT : 32'h0);
  end

  nunki_fp_add u_accumulate (
    .clk(gclk),
    .a(accumulate_a),
    .b(accumulate_b),
    .sum(accumulate_sum)
  );

  // results
  logic scale_write;
  logic result_write;
  logic pivot_write;
  logic pivot_direct;
  logic reciprocal_write;
  assign scale_write = product_tag.valid && product_tag.operation == OP_SCALE;
  assign result_write = result_tag.valid && result_tag.last && result_tag.operation != OP_RE;
  assign pivot_write = result_write && result_tag.destination == DEST_PIVOT;
  assign pivot_direct = state == S_START && work == WORK_PIVOT && column == 3'd0;
  assign reciprocal_write = pivot_count == 4'(RECIP_LATENCY);

  logic [63:0] result_word;
  logic [63:0] negate_mask;
  assign negate_mask = result_tag.negate ? {SIGN_BIT, SIGN_BIT} : 64'h0;

  always_comb begin
    if (result_tag.operation == OP_REAL) begin
      result_word = {32'h0, accumulate_sum};
    end else begin
      result_word = {accumulate_sum, result_real} ^ negate_mask;
    end
  end

  // write ports
  logic        unscaled_write;
  logic [3:0]  unscaled_write_index;
  logic [63:0] unscaled_write_data;
  logic        diagonal_write;
  logic [2:0]  diagonal_write_index;
  logic [31:0] diagonal_write_data;
  logic        output_write;
  logic [4:0]  output_index;
  logic [63:0] output_data;

  always_comb begin
    unscaled_write = 1'b0;
    unscaled_write_index = lower_index(capture_column, capture_row);
    unscaled_write_data = {bbuf_rdata[63:32] ^ SIGN_BIT, bbuf_rdata[31:0]};
    if (capture && capture_row != capture_column) begin
      unscaled_write = 1'b1;
    end else if (result_write && result_tag.destination == DEST_UNSCALED) begin
      unscaled_write = 1'b1;
      unscaled_write_index = result_tag.index[3:0];
      unscaled_write_data = result_word;
    end else if (state == S_START && work == WORK_NEGATE) begin
      unscaled_write = 1'b1;
      unscaled_write_index = scaled_address;
      unscaled_write_data = scaled_read ^ {SIGN_BIT, SIGN_BIT};
    end

    diagonal_write = 1'b0;
    diagonal_write_index = capture_row;
    diagonal_write_data = bbuf_rdata[31:0];
    if (capture && capture_row == capture_column) begin
      diagonal_write = 1'b1;
    end else if (reciprocal_write) begin
      diagonal_write = 1'b1;
      diagonal_write_index = pivot_row;
      diagonal_write_data = reciprocal;
    end

    output_write = 1'b0;
    output_index = result_tag.index;
    output_data = result_word;
    if (result_write && result_tag.destination == DEST_OUT) begin
      output_write = 1'b1;
    end else if (scale_write && product_tag.destination == DEST_OUT) begin
      output_write = 1'b1;
      output_index = product_tag.index;
      output_data = product[63:0];
    end else if (state == S_START && work == WORK_CORNER) begin
      output_write = 1'b1;
      output_index = 5'd20;
      output_data = {32'h0, diagonal_read};
    end
  end

  always_ff @(posedge gclk) begin
    if (scale_write && product_tag.destination == DEST_SCALED) begin
      scaled_words[product_tag.index[3:0]] <= product[63:0];
    end
    if (unscaled_write) begin
      unscaled_words[unscaled_write_index] <= unscaled_write_data;
    end
    if (diagonal_write) begin
      diagonal_words[diagonal_write_index] <= diagonal_write_data;
    end
    if (result_tag.valid && result_tag.last && result_tag.operation == OP_RE) begin
      result_real <= accumulate_sum;
    end
  end

  // chain start value: a stored word, or the product of the leading scale
  always_ff @(posedge gclk) begin
    if (scale_write && product_tag.destination == DEST_INIT) begin
      chain_init <= product[63:0];
    end else if (state == S_START) begin
      case (work)
        WORK_UNSCALED: chain_init <= unscaled_read;
        WORK_INVERSE: chain_init <= scaled_read;
        default: chain_init <= {32'h0, diagonal_read};
      endcase
    end
  end

  // pivot register, the reciprocal's input
  always_ff @(posedge gclk) begin
    if (pivot_write) begin
      pivot <= accumulate_sum;
    end else if (pivot_direct) begin
      pivot <= diagonal_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset || start) begin
      pivot_count <= 4'(PIVOT_IDLE);
      mon_pivot_load <= 1'b0;
      mon_pivot_done <= 1'b0;
    end else begin
      if (pivot_write || pivot_direct) begin
        pivot_count <= 4'd0;
      end else if (pivot_count != 4'(PIVOT_IDLE)) begin
        pivot_count <= pivot_count + 4'd1;
      end
      mon_pivot_load <= pivot_write || pivot_direct;
      mon_pivot_done <= (scale_write && product_tag.monitor) || (reciprocal_write && pivot_row == 3'd5);
    end
  end

  assign mon_pivot_row = pivot_row;

  // tag pipeline, scale tags retire at the product stage
  always_ff @(posedge gclk) begin
    if (reset || start) begin
      for (int s = 1; s <= STAGE_RESULT; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int s = 1; s < STAGE_RESULT; s++) begin
        stage[s + 1] <= stage[s];
        if (s == STAGE_PRODUCT && stage[s].operation == OP_SCALE) begin
          stage[s + 1].valid <= 1'b0;
        end
      end
    end
  end

  // array operands, multipliers 0 and 1 only
  logic [31:0] reciprocal_operand;
  logic [31:0] unscaled_imag;
  logic [31:0] operand_a0;
  logic [31:0] operand_a1;
  logic [31:0] operand_b0;
  logic [31:0] operand_b1;

  assign reciprocal_operand = issue_reciprocal ? reciprocal : operand_reciprocal;
  assign unscaled_imag = operand_unscaled[63:32] ^ (issue_conjugate ? SIGN_BIT : 32'h0);

  always_comb begin
    if (issue.operation == OP_SCALE) begin
      operand_a0 = reciprocal_operand;
      operand_a1 = reciprocal_operand;
    end else begin
      operand_a0 = operand_scaled[31:0];
      operand_a1 = operand_scaled[63:32];
    end
    if (issue.operation == OP_IM) begin
      operand_b0 = unscaled_imag;
      operand_b1 = operand_unscaled[31:0];
    end else begin
      operand_b0 = operand_unscaled[31:0];
      operand_b1 = unscaled_imag;
    end
    fac_a = '0;
    fac_b = '0;
    if (issue.valid) begin
      fac_a[63:0] = {operand_a1, operand_a0};
      fac_b[63:0] = {operand_b1, operand_b0};
    end
  end

  assign fac_req = issue.valid;

  // operand registers load on every prefetch
  logic prefetch;
  assign prefetch = state == S_FETCH ||
                    (state == S_SLOT && phase == 2'(SLOT_CYCLES - 1) && !issue.last) ||
                    (state == S_START && (work == WORK_OFFDIAG || work == WORK_SCALED || work == WORK_LASTCOL)) ||
                    (state == S_PIVOT && pivot_count == 4'(RECIP_LATENCY - 1) && column != 3'd5) ||
                    (state == S_SCALE && phase == 2'd2);

  always_ff @(posedge gclk) begin
    if (prefetch) begin
      operand_scaled <= scaled_read;
      operand_unscaled <= unscaled_read;
      operand_reciprocal <= diagonal_read;
    end
  end

  // sequencer
  always_ff @(posedge gclk) begin
    if (reset || start) begin
      state <= start ? S_SITE : S_IDLE;
      busy <= start;
      remaining <= start ? job_sites : 32'd0;
      slot <= 1'b0;
      work <= WORK_PIVOT;
      row <= 3'd0;
      column <= 3'd0;
      term <= 3'd0;
      first_pending <= 1'b0;
      phase <= 2'd0;
      chirality <= 1'b0;
      load_count <= 5'd0;
      load_row <= 3'd0;
      load_column <= 3'd0;
      capture <= 1'b0;
      capture_last <= 1'b0;
      capture_row <= 3'd0;
      capture_column <= 3'd0;
      issue <= '0;
      issue_conjugate <= 1'b0;
      issue_reciprocal <= 1'b0;
      pivot_row <= 3'd0;
      bbuf_rreq <= 1'b0;
      bbuf_raddr <= 7'd0;
      factor_release <= 1'b0;
      factor_done <= 1'b0;
    end else begin
      factor_release <= 1'b0;
      factor_done <= 1'b0;

      // block words, the read data one cycle after the grant
      capture <= bbuf_rreq && bbuf_rgrant;
      capture_last <= load_count == 5'd20;
      capture_row <= load_row;
      capture_column <= load_column;
      if (bbuf_rreq && bbuf_rgrant) begin
        load_count <= load_count + 5'd1;
        if (load_column == 3'd5) begin
          load_row <= load_row + 3'd1;
          load_column <= load_row + 3'd1;
        end else begin
          load_column <= load_column + 3'd1;
        end
        bbuf_raddr <= bbuf_raddr + 7'd1;
        if (load_count == 5'd20) begin
          bbuf_rreq <= 1'b0;
        end
      end

      case (state)
        S_SITE: begin
          if (remaining == 32'd0) begin
            state <= S_IDLE;
            busy <= 1'b0;
          end else if (block_full[slot] && !out_full[slot]) begin
            state <= S_LOAD;
            chirality <= 1'b0;
            load_count <= 5'd0;
            load_row <= 3'd0;
            load_column <= 3'd0;
            bbuf_rreq <= 1'b1;
            bbuf_raddr <= {slot, 6'd0};
          end
        end

        S_LOAD: begin
          if (capture && capture_last) begin
            state <= S_TASK;
            work <= WORK_PIVOT;
            row <= 3'd0;
            column <= 3'd0;
            factor_release <= chirality;
          end
        end

        S_TASK: begin
          if (work == WORK_SCALED) begin
            row <= 3'd1;
            term <= 3'd0;
          end else if (work == WORK_LASTCOL) begin
            row <= 3'd0;
          end
          state <= S_START;
        end

        S_START: begin
          case (work)
            WORK_UNSCALED, WORK_INVERSE, WORK_DIAG: begin
              term <= term_first;
              first_pending <= 1'b1;
              state <= S_ADDRESS;
            end
            WORK_PIVOT: begin
              pivot_row <= column;
              if (column == 3'd0) begin
                row <= 3'd1;
                state <= S_PIVOT;
              end else begin
                term <= term_first;
                first_pending <= 1'b1;
                state <= S_ADDRESS;
              end
            end
            WORK_OFFDIAG: begin
              issue <= '0;
              issue.valid <= 1'b1;
              issue.operation <= OP_SCALE;
              issue.destination <= DEST_INIT;
              issue_conjugate <= 1'b1;
              issue_reciprocal <= 1'b0;
              term <= term_first;
              first_pending <= 1'b1;
              phase <= 2'd0;
              state <= S_SLOT;
            end
            WORK_SCALED, WORK_LASTCOL: begin
              issue <= scale_tag;
              issue_conjugate <= work == WORK_LASTCOL;
              issue_reciprocal <= 1'b0;
              phase <= 2'd0;
              state <= S_SCALE;
            end
            WORK_CORNER: begin
              if (chirality) begin
                state <= S_FINISH;
              end else begin
                chirality <= 1'b1;
                load_count <= 5'd0;
                load_row <= 3'd0;
                load_column <= 3'd0;
                bbuf_rreq <= 1'b1;
                bbuf_raddr <= {slot, 6'd21};
                state <= S_LOAD;
              end
            end
            default: begin
              work <= next_work;
              row <= next_row;
              column <= next_column;
              state <= S_TASK;
            end
          endcase
        end

        S_ADDRESS: begin
          state <= S_FETCH;
        end

        S_FETCH: begin
          issue <= chain_tag;
          issue_conjugate <= chain_conjugate;
          issue_reciprocal <= 1'b0;
          term <= term + 3'd1;
          first_pending <= 1'b0;
          phase <= 2'd0;
          state <= S_SLOT;
        end

        S_SLOT: begin
          if (phase == 2'd0 && issue.operation == OP_RE) begin
            issue.operation <= OP_IM;
          end else begin
            issue.valid <= 1'b0;
          end
          phase <= phase + 2'd1;
          if (phase == 2'(SLOT_CYCLES - 1)) begin
            if (issue.last) begin
              if (work == WORK_PIVOT) begin
                row <= column + 3'd1;
                state <= S_PIVOT;
              end else begin
                state <= S_DRAIN;
              end
            end else begin
              issue <= chain_tag;
              issue_conjugate <= chain_conjugate;
              term <= term + 3'd1;
              first_pending <= 1'b0;
              phase <= 2'd0;
            end
          end
        end

        S_PIVOT: begin
          if (pivot_count == 4'(RECIP_LATENCY - 1) && column != 3'd5) begin
            issue <= scale_tag;
            issue.monitor <= 1'b1;
            issue_conjugate <= 1'b0;
            issue_reciprocal <= 1'b1;
            phase <= 2'd0;
            state <= S_SCALE;
          end else if (reciprocal_write && column == 3'd5) begin
            work <= next_work;
            row <= next_row;
            column <= next_column;
            state <= S_TASK;
          end
        end

        S_SCALE: begin
          phase <= phase + 2'd1;
          if (phase == 2'd0) begin
            issue.valid <= 1'b0;
            if (scale_more) begin
              row <= scale_next_row;
              term <= scale_next_term;
            end else begin
              state <= S_DRAIN;
            end
          end else if (phase == 2'd2) begin
            issue <= scale_tag;
            phase <= 2'd0;
          end
        end

        S_DRAIN: begin
          if (!in_flight) begin
            work <= next_work;
            row <= next_row;
            column <= next_column;
            state <= S_TASK;
          end
        end

        S_FINISH: begin
          factor_done <= 1'b1;
          remaining <= remaining_less;
          slot <= !slot;
          state <= S_SITE;
        end

        default: begin
        end
      endcase
    end
  end

  // output buffer port
  always_ff @(posedge gclk) begin
    if (reset) begin
      obuf_we <= 1'b0;
      obuf_waddr <= 7'd0;
      obuf_wdata <= 64'd0;
    end else begin
      obuf_we <= output_write;
      if (output_write) begin
        obuf_waddr <= {slot, (chirality ? 6'd21 : 6'd0) + {1'b0, output_index}};
        obuf_wdata <= output_data;
      end
    end
  end

  // the clock runs while work or a pulse is pending
  logic site_ready;
  assign site_ready = remaining == 32'd0 || (block_full[slot] && !out_full[slot]);
  assign gate_enable = rst || reset || job_start || start || in_flight || obuf_we || factor_done || factor_release ||
                       mon_pivot_load || mon_pivot_done ||
                       (state != S_IDLE && (state != S_SITE || site_ready));

endmodule
