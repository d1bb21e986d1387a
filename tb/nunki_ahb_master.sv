`timescale 1ns/1ps

module nunki_ahb_master (
  input  logic        clk,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam int SLOTS = 256;
  localparam logic [1:0] CHECK_OKAY = 2'd1;
  localparam logic [1:0] CHECK_ERROR = 2'd2;

  // command: tag, write, size, address, write data, response check, expected read data, compared bits
  typedef struct packed {
    logic [15:0] tag;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] check;
    logic [31:0] expected;
    logic [31:0] mask;
  } command_t;

  command_t commands [$];
  int unsigned posted;
  int unsigned completed;
  event completion;
  string labels [0:SLOTS-1];
  logic [31:0] result_data [0:SLOTS-1];
  logic result_error [0:SLOTS-1];
  realtime result_address_time [0:SLOTS-1];

  // during an ERROR response the next address phase is withdrawn, or held when this is cleared; AHB-Lite allows both
  logic cancel_on_error;

  logic trace;

  // bus state, changed only at clock edges
  logic address_valid;
  command_t address_command;
  logic data_valid;
  command_t data_command;
  realtime data_address_time;
  logic error_first;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    posted = 0;
    completed = 0;
    cancel_on_error = 1'b1;
    trace = $test$plusargs("ahb_trace");
    address_valid = 1'b0;
    address_command = '0;
    data_valid = 1'b0;
    data_command = '0;
    data_address_time = 0;
    error_first = 1'b0;
  end

  // single slave: HREADY is the slave's own HREADYOUT during its data phase
  assign ahb_hready = data_valid ? ahb_hreadyout : 1'b1;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    $fatal(1, "%s", text);
  endtask

  function automatic string register_name(input logic [11:0] address);
    string names [0:15];
    names = '{"CONFIG", "START", "STATUS", "ERROR", "COEFF", "DIAG", "EXTENTS", "SITES_DONE",
              "LINK_READ0", "LINK_READ1", "PIVOT0", "PIVOT1", "PIVOT2", "PIVOT3", "PIVOT4", "PIVOT5"};
    if (address < 12'h040 && address[1:0] == 2'b00)
      return names[address[5:2]];
    return $sformatf("address %h", address);
  endfunction

  task automatic post(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                      input logic [1:0] check, input logic [31:0] expected, input logic [31:0] mask, input string label,
                      output int unsigned tag);
    command_t command;
    tag = posted;
    posted = posted + 1;
    command.tag = tag[15:0];
    command.write = write;
    command.size = size;
    command.address = address;
    command.data = data;
    command.check = check;
    command.expected = expected;
    command.mask = mask;
    labels[tag % SLOTS] = label;
    commands.push_back(command);
  endtask

  task automatic collect(input int unsigned tag, output logic [31:0] data, output logic error, output realtime address_time);
    while (completed <= tag)
      @(completion);
    data = result_data[tag % SLOTS];
    error = result_error[tag % SLOTS];
    address_time = result_address_time[tag % SLOTS];
  endtask

  task automatic judge(input command_t command, input logic [31:0] data, input logic error);
    string what;
    what = $sformatf("%s: %0s of %s with size %0d", labels[command.tag % SLOTS], command.write ? "write" : "read",
                     register_name(command.address), command.size);
    if (command.check == CHECK_ERROR && !error)
      fail({what, " got OKAY, expected ERROR"});
    if (command.check == CHECK_OKAY && error)
      fail({what, " got ERROR"});
    if (command.check == CHECK_OKAY && !command.write && $isunknown(data))
      fail($sformatf("%s gave %h", what, data));
    if (command.check == CHECK_OKAY && !command.write && ((data ^ command.expected) & command.mask) != 0)
      fail($sformatf("%s gave %h, expected %h under mask %h", what, data, command.expected, command.mask));
  endtask

  always @(posedge clk) begin
    logic taken;
    logic done;
    logic failed;

    // response of the transfer in its data phase
    done = 1'b0;
    failed = 1'b0;
    if (data_valid) begin
      if (error_first) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("second cycle of an ERROR response reads hreadyout %b hresp %b at %0t",
                         ahb_hreadyout, ahb_hresp, $realtime));
        done = 1'b1;
        failed = 1'b1;
      end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        done = 1'b1;
      end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
        error_first = 1'b1;
      end else begin
        fail($sformatf("data phase at %0t reads hreadyout %b hresp %b, neither OKAY without wait state nor ERROR",
                       $realtime, ahb_hreadyout, ahb_hresp));
      end
    end

    if (done) begin
      if (trace)
        $display("ahb %0t: %0s %s %h -> %0s %h", data_address_time, data_command.write ? "write" : "read",
                 register_name(data_command.address), data_command.write ? data_command.data : 32'd0,
                 failed ? "ERROR" : "OKAY", ahb_hrdata);
      judge(data_command, ahb_hrdata, failed);
      result_data[data_command.tag % SLOTS] = ahb_hrdata;
      result_error[data_command.tag % SLOTS] = failed;
      result_address_time[data_command.tag % SLOTS] = data_address_time;
      error_first = 1'b0;
    end

    // address phase taken at this edge
    taken = address_valid && (!data_valid || done);
    if (taken) begin
      data_valid <= 1'b1;
      data_command = address_command;
      data_address_time = $realtime;
      ahb_hwdata <= address_command.data;
    end else if (done) begin
      data_valid <= 1'b0;
    end

    if (done) begin
      completed = completed + 1;
      -> completion;
    end

    // next address phase
    if (error_first && cancel_on_error) begin
      if (address_valid) begin
        commands.push_front(address_command);
        address_valid <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else if (!address_valid || taken) begin
      if (commands.size() > 0) begin
        address_command = commands.pop_front();
        address_valid <= 1'b1;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= address_command.write;
        ahb_hsize <= address_command.size;
        ahb_haddr <= address_command.address;
      end else begin
        address_valid <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

endmodule
