module nunki_assembler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic [31:0] job_sites,
  input  logic [31:0] cfg_coeff,
  input  logic [31:0] cfg_diag,
  output logic        fbuf_rreq,
  output logic [6:0]  fbuf_raddr,
  input  logic        fbuf_rgrant,
  input  logic [63:0] fbuf_rdata,
  input  logic [1:0]  field_full,
  output logic        asm_release,
  output logic        bbuf_we,
  output logic [6:0]  bbuf_waddr,
  output logic [63:0] bbuf_wdata,
  input  logic [1:0]  block_full,
  output logic        asm_done,
  output logic        busy
);
  import nunki_pkg::*;

  localparam int LAST_STEP = 18;

  // operands are registered in front of each unit
  localparam int ADD_RETURN = ADD_LATENCY + 1;
  localparam int MUL_RETURN = FMUL_LATENCY + 1;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SITE,
    S_READ,
    S_RUN,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    KIND_SKIP,
    KIND_ADD,
    KIND_MUL,
    KIND_WRITE
  } kind_t;

  // working values, one register each
  typedef enum logic [3:0] {
    T_GX_RE,
    T_GX_IM,
    T_GY_RE,
    T_GY_IM,
    T_GZ_RE,
    T_GZ_IM,
    T_K_RE,
    T_K_IM,
    T_P0,
    T_P1,
    T_P2,
    T_P3,
    T_Q0,
    T_Q1,
    T_D0,
    T_D1
  } value_t;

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
  logic [31:0] remaining;
  logic        slot;
  logic [3:0]  position;
  logic [1:0]  colour_row;
  logic [1:0]  colour_column;
  logic        chirality;
  logic [4:0]  step;
  logic [2:0]  read_count;
  logic        capture;
  logic [2:0]  capture_plane;
  logic        capture_last;

  // job constants, copied at each site start so the multiplier sees a register
  logic [31:0] coefficient;
  logic [31:0] diagonal_term;

  always_ff @(posedge gclk) begin
    if (state == S_SITE) begin
      coefficient <= cfg_coeff;
      diagonal_term <= cfg_diag;
    end
  end

  // the six planes at one colour position
  logic [63:0] field [0:5];
  logic [31:0] value [0:15];
  logic [15:0] ready;

  // pending results
  logic [ADD_RETURN-1:0] add_pending;
  value_t                add_target [0:ADD_RETURN-1];
  logic [MUL_RETURN-1:0] mul_pending;
  value_t                mul_target [0:MUL_RETURN-1];

  logic upper;
  logic diagonal;
  assign upper = colour_row < colour_column;
  assign diagonal = colour_row == colour_column;

  // s flips the second plane of each sum for block 1
  logic [31:0] flip;
  assign flip = chirality ? SIGN_BIT : 32'h0;

  // step decode
  kind_t       kind;
  logic [15:0] needs;
  value_t      target;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [2:0]  write_row;
  logic [2:0]  write_column;
  logic [63:0] write_data;

  always_comb begin
    kind = KIND_SKIP;
    needs = '0;
    target = T_GX_RE;
    add_a = field[3][31:0];
    add_b = field[2][31:0] ^ flip;
    mul_a = coefficient;
    mul_b = value[T_K_RE];
    write_row = {1'b0, colour_row};
    write_column = {1'b0, colour_column} + 3'd3;
    write_data = {value[T_Q1], value[T_Q0]};
    case (step)
      5'd0: begin
        kind = KIND_ADD;
        target = T_GX_RE;
      end
      5'd1: begin
        kind = KIND_ADD;
        target = T_GX_IM;
        add_a = field[3][63:32];
        add_b = field[2][63:32] ^ flip;
      end
      5'd2: begin
        kind = KIND_ADD;
        target = T_GY_RE;
        add_a = field[1][31:0] ^ SIGN_BIT;
        add_b = field[4][31:0] ^ flip;
      end
      5'd3: begin
        kind = KIND_ADD;
        target = T_GY_IM;
        add_a = field[1][63:32] ^ SIGN_BIT;
        add_b = field[4][63:32] ^ flip;
      end
      5'd4: begin
        kind = upper ? KIND_ADD : KIND_SKIP;
        target = T_GZ_RE;
        add_a = field[0][31:0];
        add_b = field[5][31:0] ^ flip;
      end
      5'd5: begin
        kind = (upper || diagonal) ? KIND_ADD : KIND_SKIP;
        target = T_GZ_IM;
        add_a = field[0][63:32];
        add_b = field[5][63:32] ^ flip;
      end
      5'd6: begin
        kind = KIND_ADD;
        target = T_K_RE;
        needs[T_GX_IM] = 1'b1;
        needs[T_GY_RE] = 1'b1;
        add_a = value[T_GX_IM] ^ SIGN_BIT;
        add_b = value[T_GY_RE];
      end
      5'd7: begin
        kind = KIND_ADD;
        target = T_K_IM;
        needs[T_GX_RE] = 1'b1;
        needs[T_GY_IM] = 1'b1;
        add_a = value[T_GX_RE];
        add_b = value[T_GY_IM];
      end
      5'd8: begin
        kind = (upper || diagonal) ? KIND_MUL : KIND_SKIP;
        target = T_P0;
        needs[T_GZ_IM] = 1'b1;
        mul_b = value[T_GZ_IM] ^ SIGN_BIT;
      end
      5'd9: begin
        kind = upper ? KIND_MUL : KIND_SKIP;
        target = T_P1;
        needs[T_GZ_RE] = 1'b1;
        mul_b = value[T_GZ_RE];
      end
      5'd10: begin
        kind = (upper || diagonal) ? KIND_MUL : KIND_SKIP;
        target = T_P2;
        needs[T_GZ_IM] = 1'b1;
        mul_a = coefficient ^ SIGN_BIT;
        mul_b = value[T_GZ_IM] ^ SIGN_BIT;
      end
      5'd11: begin
        kind = upper ? KIND_MUL : KIND_SKIP;
        target = T_P3;
        needs[T_GZ_RE] = 1'b1;
        mul_a = coefficient ^ SIGN_BIT;
        mul_b = value[T_GZ_RE];
      end
      5'd12: begin
        kind = KIND_MUL;
        target = T_Q0;
        needs[T_K_RE] = 1'b1;
      end
      5'd13: begin
        kind = KIND_MUL;
        target = T_Q1;
        needs[T_K_IM] = 1'b1;
        mul_b = value[T_K_IM];
      end
      5'd14: begin
        kind = diagonal ? KIND_ADD : KIND_SKIP;
        target = T_D0;
        needs[T_P0] = 1'b1;
        add_a = diagonal_term;
        add_b = value[T_P0];
      end
      5'd15: begin
        kind = diagonal ? KIND_ADD : KIND_SKIP;
        target = T_D1;
        needs[T_P2] = 1'b1;
        add_a = diagonal_term;
        add_b = value[T_P2];
      end
      5'd16: begin
        kind = KIND_WRITE;
        needs[T_Q0] = 1'b1;
        needs[T_Q1] = 1'b1;
      end
      5'd17: begin
        kind = (upper || diagonal) ? KIND_WRITE : KIND_SKIP;
        write_column = {1'b0, colour_column};
        if (diagonal) begin
          needs[T_D0] = 1'b1;
          write_data = {32'h0, value[T_D0]};
        end else begin
          needs[T_P0] = 1'b1;
          needs[T_P1] = 1'b1;
          write_data = {value[T_P1], value[T_P0]};
        end
      end
      default: begin
        kind = (upper || diagonal) ? KIND_WRITE : KIND_SKIP;
        write_row = {1'b0, colour_row} + 3'd3;
        if (diagonal) begin
          needs[T_D1] = 1'b1;
          write_data = {32'h0, value[T_D1]};
        end else begin
          needs[T_P2] = 1'b1;
          needs[T_P3] = 1'b1;
          write_data = {value[T_P3], value[T_P2]};
        end
      end
    endcase
  end

  // in order, one step a cycle, waiting for the values it reads
  logic go;
  logic add_issue;
  logic mul_issue;
  logic write_issue;
  assign go = state == S_RUN && (needs & ~ready) == '0;
  assign add_issue = go && kind == KIND_ADD;
  assign mul_issue = go && kind == KIND_MUL;
  assign write_issue = go && kind == KIND_WRITE;

  logic [31:0] add_operand_a;
  logic [31:0] add_operand_b;
  logic [31:0] mul_operand_a;
  logic [31:0] mul_operand_b;
  logic [31:0] sum;
  logic [31:0] product;

  always_ff @(posedge gclk) begin
    add_operand_a <= add_a;
    add_operand_b <= add_b;
    mul_operand_a <= mul_a;
    mul_operand_b <= mul_b;
  end

  nunki_fp_add u_add (
    .clk(gclk),
    .a(add_operand_a),
    .b(add_operand_b),
    .sum(sum)
  );

  nunki_fp_mul u_mul (
    .clk(gclk),
    .a(mul_operand_a),
    .b(mul_operand_b),
    .product(product)
  );

  logic add_return;
  logic mul_return;
  assign add_return = add_pending[ADD_RETURN-1];
  assign mul_return = mul_pending[MUL_RETURN-1];

  always_ff @(posedge gclk) begin
    if (reset || start) begin
      add_pending <= '0;
      mul_pending <= '0;
      ready <= '0;
    end else begin
      add_pending <= {add_pending[ADD_RETURN-2:0], add_issue};
      mul_pending <= {mul_pending[MUL_RETURN-2:0], mul_issue};
      if (add_issue || mul_issue) begin
        ready[target] <= 1'b0;
      end
      if (add_return) begin
        ready[add_target[ADD_RETURN-1]] <= 1'b1;
      end
      if (mul_return) begin
        ready[mul_target[MUL_RETURN-1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    add_target[0] <= target;
    mul_target[0] <= target;
    for (int s = 1; s < ADD_RETURN; s++) begin
      add_target[s] <= add_target[s - 1];
    end
    for (int s = 1; s < MUL_RETURN; s++) begin
      mul_target[s] <= mul_target[s - 1];
    end
    if (add_return) begin
      value[add_target[ADD_RETURN-1]] <= sum;
    end
    if (mul_return) begin
      value[mul_target[MUL_RETURN-1]] <= product;
    end
  end

  // field words, the read data one cycle after the grant
  always_ff @(posedge gclk) begin
    if (capture) begin
      field[capture_plane] <= fbuf_rdata;
    end
  end

  // sequencer
  always_ff @(posedge gclk) begin
    if (reset || start) begin
      state <= start ? S_SITE : S_IDLE;
      busy <= start;
      remaining <= start ? job_sites : 32'd0;
      slot <= 1'b0;
      position <= 4'd0;
      colour_row <= 2'd0;
      colour_column <= 2'd0;
      chirality <= 1'b0;
      step <= 5'd0;
      read_count <= 3'd0;
      capture <= 1'b0;
      capture_plane <= 3'd0;
      capture_last <= 1'b0;
      fbuf_rreq <= 1'b0;
      fbuf_raddr <= 7'd0;
      asm_release <= 1'b0;
      asm_done <= 1'b0;
    end else begin
      asm_release <= 1'b0;
      asm_done <= 1'b0;

      capture <= fbuf_rreq && fbuf_rgrant;
      capture_plane <= read_count;
      capture_last <= read_count == 3'd5;
      if (fbuf_rreq && fbuf_rgrant) begin
        read_count <= read_count + 3'd1;
        fbuf_raddr <= fbuf_raddr + 7'd9;
        if (read_count == 3'd5) begin
          fbuf_rreq <= 1'b0;
        end
      end

      case (state)
        S_SITE: begin
          if (remaining == 32'd0) begin
            state <= S_IDLE;
            busy <= 1'b0;
          end else if (field_full[slot] && !block_full[slot]) begin
            position <= 4'd0;
            colour_row <= 2'd0;
            colour_column <= 2'd0;
            read_count <= 3'd0;
            fbuf_rreq <= 1'b1;
            fbuf_raddr <= {slot, 6'd0};
            state <= S_READ;
          end
        end

        S_READ: begin
          if (capture && capture_last) begin
            asm_release <= position == 4'd8;
            chirality <= 1'b0;
            step <= 5'd0;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (kind == KIND_SKIP || go) begin
            step <= step + 5'd1;
            if (step == 5'(LAST_STEP)) begin
              step <= 5'd0;
              chirality <= !chirality;
              if (chirality) begin
                if (position == 4'd8) begin
                  state <= S_FINISH;
                end else begin
                  position <= position + 4'd1;
                  if (colour_column == 2'd2) begin
                    colour_row <= colour_row + 2'd1;
                    colour_column <= 2'd0;
                  end else begin
                    colour_column <= colour_column + 2'd1;
                  end
                  read_count <= 3'd0;
                  fbuf_rreq <= 1'b1;
                  fbuf_raddr <= {slot, 2'b0, position + 4'd1};
                  state <= S_READ;
                end
              end
            end
          end
        end

        S_FINISH: begin
          asm_done <= 1'b1;
          remaining <= remaining - 32'd1;
          slot <= !slot;
          state <= S_SITE;
        end

        default: begin
        end
      endcase
    end
  end

  // block buffer port
  always_ff @(posedge gclk) begin
    if (reset) begin
      bbuf_we <= 1'b0;
      bbuf_waddr <= 7'd0;
      bbuf_wdata <= 64'd0;
    end else begin
      bbuf_we <= write_issue;
      if (write_issue) begin
        bbuf_waddr <= {slot, (chirality ? 6'd21 : 6'd0) + {1'b0, upper_index(write_row, write_column)}};
        bbuf_wdata <= write_data;
      end
    end
  end

  // the clock runs while work or a pulse is pending
  logic site_ready;
  assign site_ready = remaining == 32'd0 || (field_full[slot] && !block_full[slot]);
  assign gate_enable = rst || reset || job_start || start || bbuf_we || asm_done || asm_release || (|add_pending) || (|mul_pending) ||
                       (state != S_IDLE && (state != S_SITE || site_ready));

endmodule
