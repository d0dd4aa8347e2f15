// axi4-lite master

int unsigned axi_cycle;
int unsigned write_accept_cycle;
int unsigned read_accept_cycle;

always @(posedge axi_aclk) axi_cycle <= axi_cycle + 1;

task automatic axi_idle();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
endtask

// One engine per direction runs every transfer, so its code is built once.
// It samples at the edge and drives a skew later, like every bench driver.
// ok stays low when an axi reset cuts the transfer.
task automatic write_engine(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int address_delay, input int data_delay, input int response_delay,
                            output bit ok);
  int address_wait;
  int data_wait;
  int guard;
  bit address_done;
  bit data_done;
  bit address_taken;
  bit data_taken;
  bit in_reset;
  bit response_taken;
  logic [1:0] response;

  ok = 1'b0;
  address_wait = address_delay;
  data_wait = data_delay;
  address_done = 1'b0;
  data_done = 1'b0;
  guard = 0;
  s_axi_awaddr = address;
  s_axi_wdata = data;
  s_axi_wstrb = strobe;
  s_axi_awvalid = (address_wait == 0);
  s_axi_wvalid = (data_wait == 0);

  // address and data
  while (!(address_done && data_done)) begin
    @(posedge axi_aclk);
    in_reset = (axi_aresetn !== 1'b1);
    address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    #(drive_skew);
    if (in_reset) begin
      axi_idle();
      return;
    end
    if (address_taken) begin
      address_done = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (data_taken) begin
      data_done = 1'b1;
      s_axi_wvalid = 1'b0;
    end
    if (address_taken != data_taken)
      fail($sformatf("axi write to 0x%02h: address and data accepted in different cycles", address));
    if (address_done && data_done)
      write_accept_cycle = axi_cycle;
    if (address_wait > 0) begin
      address_wait--;
      if (address_wait == 0)
        s_axi_awvalid = 1'b1;
    end
    if (data_wait > 0) begin
      data_wait--;
      if (data_wait == 0)
        s_axi_wvalid = 1'b1;
    end
    guard++;
    if (guard > 64) begin
      fail($sformatf("axi write to 0x%02h not accepted", address));
      axi_idle();
      return;
    end
  end

  // response
  guard = 0;
  s_axi_bready = (response_delay == 0);
  forever begin
    @(posedge axi_aclk);
    in_reset = (axi_aresetn !== 1'b1);
    response_taken = s_axi_bready && s_axi_bvalid === 1'b1;
    response = s_axi_bresp;
    #(drive_skew);
    if (in_reset) begin
      axi_idle();
      return;
    end
    if (response_taken)
      break;
    guard++;
    if (guard == response_delay)
      s_axi_bready = 1'b1;
    if (guard > 64 + response_delay) begin
      fail($sformatf("axi write to 0x%02h: no response", address));
      axi_idle();
      return;
    end
  end
  s_axi_bready = 1'b0;
  if (response !== 2'b00)
    fail($sformatf("axi write to 0x%02h: response %b", address, response));
  ok = 1'b1;
endtask

task automatic read_engine(input logic [7:0] address, input int response_delay,
                           output logic [31:0] data, output bit ok);
  int guard;
  bit in_reset;
  bit taken;
  logic [1:0] response;

  ok = 1'b0;
  data = '0;
  guard = 0;
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;

  // address
  forever begin
    @(posedge axi_aclk);
    in_reset = (axi_aresetn !== 1'b1);
    taken = (s_axi_arready === 1'b1);
    #(drive_skew);
    if (in_reset) begin
      axi_idle();
      return;
    end
    if (taken)
      break;
    guard++;
    if (guard > 64) begin
      fail($sformatf("axi read of 0x%02h not accepted", address));
      axi_idle();
      return;
    end
  end
  read_accept_cycle = axi_cycle;
  s_axi_arvalid = 1'b0;

  // data
  guard = 0;
  s_axi_rready = (response_delay == 0);
  forever begin
    @(posedge axi_aclk);
    in_reset = (axi_aresetn !== 1'b1);
    taken = s_axi_rready && s_axi_rvalid === 1'b1;
    data = s_axi_rdata;
    response = s_axi_rresp;
    #(drive_skew);
    if (in_reset) begin
      axi_idle();
      return;
    end
    if (taken)
      break;
    guard++;
    if (guard == response_delay)
      s_axi_rready = 1'b1;
    if (guard > 64 + response_delay) begin
      fail($sformatf("axi read of 0x%02h: no data", address));
      axi_idle();
      return;
    end
  end
  s_axi_rready = 1'b0;
  if (response !== 2'b00)
    fail($sformatf("axi read of 0x%02h: response %b", address, response));
  if ($isunknown(data))
    fail($sformatf("axi read of 0x%02h: unknown data %h", address, data));
  ok = 1'b1;
endtask

typedef struct {
  logic [7:0] address;
  logic [31:0] data;
  logic [3:0] strobe;
  int address_delay;
  int data_delay;
  int response_delay;
  bit ok;
} axi_transfer_t;

axi_transfer_t write_transfer;
axi_transfer_t read_transfer;
event write_start;
event write_end;
event read_start;
event read_end;
bit write_busy;
bit read_busy;

initial
  forever begin
    @(write_start);
    write_engine(write_transfer.address, write_transfer.data, write_transfer.strobe, write_transfer.address_delay,
                 write_transfer.data_delay, write_transfer.response_delay, write_transfer.ok);
    ->write_end;
  end

initial
  forever begin
    @(read_start);
    read_engine(read_transfer.address, read_transfer.response_delay, read_transfer.data, read_transfer.ok);
    ->read_end;
  end

task automatic axi_write_full(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int address_delay, input int data_delay, input int response_delay,
                              output bit ok);
  while (write_busy)
    @(posedge axi_aclk);
  write_busy = 1'b1;
  write_transfer = '{address: address, data: data, strobe: strobe, address_delay: address_delay,
                     data_delay: data_delay, response_delay: response_delay, ok: 1'b0};
  ->write_start;
  @(write_end);
  ok = write_transfer.ok;
  write_busy = 1'b0;
endtask

task automatic axi_read_full(input logic [7:0] address, input int response_delay,
                             output logic [31:0] data, output bit ok);
  while (read_busy)
    @(posedge axi_aclk);
  read_busy = 1'b1;
  read_transfer = '{address: address, data: '0, strobe: '0, address_delay: 0, data_delay: 0,
                    response_delay: response_delay, ok: 1'b0};
  ->read_start;
  @(read_end);
  data = read_transfer.data;
  ok = read_transfer.ok;
  read_busy = 1'b0;
endtask

task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
  bit ok;

  axi_write_full(address, data, strobe, 0, 0, 0, ok);
  if (!ok)
    fail($sformatf("axi write to 0x%02h cut", address));
endtask

task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
  bit ok;

  axi_read_full(address, 0, data, ok);
  if (!ok)
    fail($sformatf("axi read of 0x%02h cut", address));
endtask

task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
  logic [31:0] data;

  axi_read(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("register 0x%02h: expected %h (mask %h), got %h", address, expected, mask, data));
endtask

task automatic set_ctrl(input int max_iter, input bit early_stop, input bit power_down = 1'b0);
  logic [31:0] value;

  value = '0;
  value[3:0] = 4'(max_iter);
  value[4] = early_stop;
  value[8] = power_down;
  axi_write(ADDR_CTRL, value);
endtask

task automatic read_state(output int state, output logic [31:0] status);
  axi_read(ADDR_STATUS, status);
  state = int'(status[2:0]);
endtask

// STATUS polled until the sequencer reaches a state
task automatic wait_state(input int state, input int limit, output longint seen_cycle);
  longint start;
  int now_state;
  logic [31:0] status;

  start = cycle;
  seen_cycle = -1;
  forever begin
    read_state(now_state, status);
    if (now_state == state) begin
      seen_cycle = cycle;
      return;
    end
    if (cycle - start > limit) begin
      fail($sformatf("sequencer not in state %0d after %0d cycles (STATUS %h)", state, limit, status));
      return;
    end
  end
endtask

task automatic wait_on(input int limit = 400);
  longint seen;

  wait_state(STATE_ON, limit, seen);
endtask
