module nunki_engine_field (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic [31:0]  job_sites,
  input  logic         start,
  input  logic [575:0] leaf_sum,
  output logic         adder_valid,
  output logic [31:0]  adder_a,
  output logic [31:0]  adder_b,
  input  logic [31:0]  adder_sum,
  output logic         tau_request,
  output logic [31:0]  tau_value,
  input  logic         tau_taken,
  input  logic         tau_valid,
  input  logic [31:0]  tau_product,
  output logic         fbuf_we,
  output logic [6:0]   fbuf_waddr,
  output logic [63:0]  fbuf_wdata,
  output logic         engine_done,
  output logic         busy
);
  import nunki_pkg::*;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FORM = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] AWAIT = 3'd3;
  localparam logic [2:0] DIAGONAL = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] WRITE = 3'd6;

  function automatic logic [31:0] real_part(logic [575:0] matrix, int row, int column);
    return matrix[64 * (3 * row + column) +: 32];
  endfunction

  function automatic logic [31:0] imaginary_part(logic [575:0] matrix, int row, int column);
    return matrix[64 * (3 * row + column) + 32 +: 32];
  endfunction

  logic [2:0]  phase;
  logic [3:0]  step;
  logic [31:0] difference [13];
  logic [31:0] tau_third;

  // adds of one plane: differences, trace, diagonal
  logic [3:0] destination;

  always_comb begin
    adder_valid = 1'b0;
    adder_a = imaginary_part(leaf_sum, 0, 0);
    adder_b = imaginary_part(leaf_sum, 0, 0);
    destination = 4'd0;
    if (phase == FORM) begin
      adder_valid = step <= 4'd13;
      case (step)
        4'd0: begin
          destination = 4'd0;
        end
        4'd1: begin
          adder_a = imaginary_part(leaf_sum, 1, 1);
          adder_b = imaginary_part(leaf_sum, 1, 1);
          destination = 4'd1;
        end
        4'd2: begin
          adder_a = imaginary_part(leaf_sum, 2, 2);
          adder_b = imaginary_part(leaf_sum, 2, 2);
          destination = 4'd2;
        end
        4'd3: begin
          adder_a = real_part(leaf_sum, 0, 1);
          adder_b = real_part(leaf_sum, 1, 0) ^ SIGN_BIT;
          destination = 4'd3;
        end
        4'd4: begin
          adder_a = real_part(leaf_sum, 1, 0);
          adder_b = real_part(leaf_sum, 0, 1) ^ SIGN_BIT;
          destination = 4'd4;
        end
        4'd5: begin
          adder_a = imaginary_part(leaf_sum, 0, 1);
          adder_b = imaginary_part(leaf_sum, 1, 0);
          destination = 4'd5;
        end
        4'd6: begin
          adder_a = difference[0];
          adder_b = difference[1];
          destination = 4'd12;
        end
        4'd7: begin
          adder_a = real_part(leaf_sum, 0, 2);
          adder_b = real_part(leaf_sum, 2, 0) ^ SIGN_BIT;
          destination = 4'd6;
        end
        4'd8: begin
          adder_a = real_part(leaf_sum, 2, 0);
          adder_b = real_part(leaf_sum, 0, 2) ^ SIGN_BIT;
          destination = 4'd7;
        end
        4'd9: begin
          adder_a = imaginary_part(leaf_sum, 0, 2);
          adder_b = imaginary_part(leaf_sum, 2, 0);
          destination = 4'd8;
        end
        4'd10: begin
          adder_a = real_part(leaf_sum, 1, 2);
          adder_b = real_part(leaf_sum, 2, 1) ^ SIGN_BIT;
          destination = 4'd9;
        end
        4'd11: begin
          adder_a = difference[12];
          adder_b = difference[2];
          destination = 4'd12;
        end
        4'd12: begin
          adder_a = real_part(leaf_sum, 2, 1);
          adder_b = real_part(leaf_sum, 1, 2) ^ SIGN_BIT;
          destination = 4'd10;
        end
        4'd13: begin
          adder_a = imaginary_part(leaf_sum, 1, 2);
          adder_b = imaginary_part(leaf_sum, 2, 1);
          destination = 4'd11;
        end
        default: begin
          destination = 4'd0;
        end
      endcase
    end else if (phase == DIAGONAL) begin
      adder_valid = 1'b1;
      adder_b = tau_third ^ SIGN_BIT;
      case (step)
        4'd1: begin
          adder_a = difference[1];
          destination = 4'd1;
        end
        4'd2: begin
          adder_a = difference[2];
          destination = 4'd2;
        end
        default: begin
          adder_a = difference[0];
          destination = 4'd0;
        end
      endcase
    end
  end

  // results return through the operand register and the adder
  logic [ADD_LATENCY:0] result_valid;
  logic [3:0]           result_destination [ADD_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[ADD_LATENCY-1:0], adder_valid};
    end
  end

  always_ff @(posedge clk) begin
    result_destination[0] <= destination;
    for (int stage = 1; stage <= ADD_LATENCY; stage++) begin
      result_destination[stage] <= result_destination[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 13; index++) begin
      if (result_valid[ADD_LATENCY] && result_destination[ADD_LATENCY] == 4'(index)) begin
        difference[index] <= adder_sum;
      end
    end
    if (tau_valid) begin
      tau_third <= tau_product;
    end
  end

  assign tau_request = phase == REQUEST;
  assign tau_value = difference[12];

  // sequence of one plane
  logic        site_odd;
  logic [5:0]  word_address;
  logic [31:0] sites_left;
  logic        site_end;
  logic        site_written;

  assign site_end = word_address == 6'd53;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step <= '0;
      site_odd <= 1'b0;
      word_address <= '0;
      sites_left <= '0;
      busy <= 1'b0;
      site_written <= 1'b0;
      engine_done <= 1'b0;
    end else if (job_start) begin
      phase <= IDLE;
      step <= '0;
      site_odd <= 1'b0;
      word_address <= '0;
      sites_left <= job_sites;
      busy <= job_sites != '0;
      site_written <= 1'b0;
      engine_done <= 1'b0;
    end else begin
      site_written <= phase == WRITE && site_end;

      // done follows the cycle of the site's last write
      engine_done <= site_written;
      if (site_written) begin
        sites_left <= sites_left - 32'd1;
        if (sites_left == 32'd1) begin
          busy <= 1'b0;
        end
      end

      step <= step + 4'd1;
      case (phase)
        IDLE: begin
          step <= '0;
          if (start) begin
            phase <= FORM;
          end
        end
        FORM: begin
          if (step == 4'd15) begin
            phase <= REQUEST;
          end
        end
        REQUEST: begin
          if (tau_taken) begin
            phase <= AWAIT;
          end
        end
        AWAIT: begin
          step <= '0;
          if (tau_valid) begin
            phase <= DIAGONAL;
          end
        end
        DIAGONAL: begin
          if (step == 4'd2) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (step == 4'd2 + 4'(ADD_LATENCY) + 4'd1) begin
            phase <= WRITE;
            step <= '0;
          end
        end
        WRITE: begin
          word_address <= word_address + 6'd1;
          if (step == 4'd8) begin
            phase <= IDLE;
            step <= '0;
          end
          if (site_end) begin
            site_odd <= ~site_odd;
            word_address <= '0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // field buffer words, row-major, diagonal words real +0
  logic [31:0] word_real;
  logic [31:0] word_imaginary;
  logic [31:0] scaled_real;
  logic [31:0] scaled_imaginary;
  logic        diagonal;

  always_comb begin
    diagonal = 1'b0;
    case (step)
      4'd0: begin
        word_real = difference[0];
        word_imaginary = difference[0];
        diagonal = 1'b1;
      end
      4'd1: begin
        word_real = difference[3];
        word_imaginary = difference[5];
      end
      4'd2: begin
        word_real = difference[6];
        word_imaginary = difference[8];
      end
      4'd3: begin
        word_real = difference[4];
        word_imaginary = difference[5];
      end
      4'd4: begin
        word_real = difference[1];
        word_imaginary = difference[1];
        diagonal = 1'b1;
      end
      4'd5: begin
        word_real = difference[9];
        word_imaginary = difference[11];
      end
      4'd6: begin
        word_real = difference[7];
        word_imaginary = difference[8];
      end
      4'd7: begin
        word_real = difference[10];
        word_imaginary = difference[11];
      end
      default: begin
        word_real = difference[2];
        word_imaginary = difference[2];
        diagonal = 1'b1;
      end
    endcase
  end

  nunki_engine_eighth u_real (
    .value(word_real),
    .scaled(scaled_real)
  );

  nunki_engine_eighth u_imaginary (
    .value(word_imaginary),
    .scaled(scaled_imaginary)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fbuf_we <= 1'b0;
      fbuf_waddr <= '0;
      fbuf_wdata <= '0;
    end else begin
      fbuf_we <= phase == WRITE;
      if (phase == WRITE) begin
        fbuf_waddr <= {site_odd, word_address};
        fbuf_wdata <= {scaled_imaginary, diagonal ? 32'b0 : scaled_real};
      end
    end
  end

endmodule
