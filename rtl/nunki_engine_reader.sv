module nunki_engine_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_start,
  input  logic [31:0] job_sites,
  input  logic [7:0]  link_full,
  input  logic [3:0]  register_free,
  output logic        read_issue,
  output logic [1:0]  read_target,
  output logic [1:0]  bank_rd_req,
  output logic [7:0]  bank_rd_addr,
  output logic        engine_release
);

  // link of a leaf: W1 to W4 of leaf L1 to L4 of plane (mu, nu)
  function automatic logic [5:0] link_number(logic [2:0] plane, logic [1:0] leaf, logic [1:0] word);
    logic [5:0] mu;
    logic [5:0] nu;
    logic [5:0] direction;
    logic [5:0] offset;
    case (plane)
      3'd0: begin mu = 6'd0; nu = 6'd1; end
      3'd1: begin mu = 6'd0; nu = 6'd2; end
      3'd2: begin mu = 6'd0; nu = 6'd3; end
      3'd3: begin mu = 6'd1; nu = 6'd2; end
      3'd4: begin mu = 6'd1; nu = 6'd3; end
      default: begin mu = 6'd2; nu = 6'd3; end
    endcase
    case ({leaf, word})
      4'b00_00: begin direction = mu; offset = 6'd0; end
      4'b00_01: begin direction = nu; offset = 6'd2 + 6'd4 * mu; end
      4'b00_10: begin direction = mu; offset = 6'd2 + 6'd4 * (nu - 6'd1); end
      4'b00_11: begin direction = nu; offset = 6'd0; end
      4'b01_00: begin direction = nu; offset = 6'd0; end
      4'b01_01: begin direction = mu; offset = 6'd4 + 6'd4 * (nu - 6'd1); end
      4'b01_10: begin direction = nu; offset = 6'd3 + 6'd4 * mu; end
      4'b01_11: begin direction = mu; offset = 6'd1; end
      4'b10_00: begin direction = mu; offset = 6'd1; end
      4'b10_01: begin direction = nu; offset = 6'd5 + 6'd4 * mu; end
      4'b10_10: begin direction = mu; offset = 6'd5 + 6'd4 * (nu - 6'd1); end
      4'b10_11: begin direction = nu; offset = 6'd1; end
      4'b11_00: begin direction = nu; offset = 6'd1; end
      4'b11_01: begin direction = mu; offset = 6'd3 + 6'd4 * (nu - 6'd1); end
      4'b11_10: begin direction = nu; offset = 6'd4 + 6'd4 * mu; end
      default: begin direction = mu; offset = 6'd0; end
    endcase
    return 6'd14 * direction + offset;
  endfunction

  // position of the next read
  logic        reading;
  logic [1:0]  word;
  logic [1:0]  leaf;
  logic [2:0]  plane;
  logic [2:0]  slot;
  logic [31:0] sites_left;

  logic site_end;
  assign site_end = word == 2'd3 && leaf == 2'd3 && plane == 3'd5;
  assign read_issue = reading && register_free[word] && link_full[slot];
  assign read_target = word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= '0;
      leaf <= '0;
      plane <= '0;
      slot <= '0;
      sites_left <= '0;
    end else if (job_start) begin
      reading <= job_sites != '0;
      word <= '0;
      leaf <= '0;
      plane <= '0;
      slot <= '0;
      sites_left <= job_sites;
    end else if (read_issue) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        leaf <= leaf + 2'd1;
        if (leaf == 2'd3) begin
          plane <= plane == 3'd5 ? 3'd0 : plane + 3'd1;
        end
      end
      if (site_end) begin
        slot <= slot + 3'd1;
        sites_left <= sites_left - 32'd1;
        if (sites_left == 32'd1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // request registers, one bank at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_req <= '0;
      bank_rd_addr <= '0;
    end else begin
      bank_rd_req <= read_issue ? {slot[2], ~slot[2]} : 2'b00;
      if (read_issue) begin
        bank_rd_addr <= {slot[1:0], link_number(plane, leaf, word)};
      end
    end
  end

  // release one cycle after the site's last request stands at the bank
  logic release_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      engine_release <= 1'b0;
    end else begin
      release_pending <= read_issue && site_end;
      engine_release <= release_pending;
    end
  end

endmodule
