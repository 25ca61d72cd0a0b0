// ============================================================================
// mni_tb_ahb_master.sv
// AHB-Lite master for the configuration port
// ============================================================================

module mni_tb_ahb_master
  import mni_tb_agents::*;
(
  input  logic         hclk,
  input  logic         hresetn,

  output logic         hsel,
  output logic [11:0]  haddr,
  output logic [1:0]   htrans,
  output logic         hwrite,
  output logic [2:0]   hsize,
  output logic [31:0]  hwdata,
  output logic         hready,
  input  logic         hreadyout,
  input  logic         hresp,
  input  logic [31:0]  hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int     errors      = 0;
  longint hcycle      = 0;
  bit     reset_seen  = 0;

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize  = 3'b010;
    hwdata = '0;
    hready = 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // ==========================================================================
  // Response checks
  // ==========================================================================

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1;
    end else if (reset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      errors++;
      $error("hcycle %0d: hreadyout %b hresp %b, expected 1 and 0", hcycle, hreadyout, hresp);
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Runs the requests back to back, each address phase in the data phase of
  // the one before, and returns the read data of every request in order.
  // Signals change and are sampled at the falling edge, never at a rising one.
  task automatic run(input ahb_request_t requests [$], output logic [31:0] rdata [$]);
    ahb_request_t previous;
    bit           have_previous;

    rdata         = {};
    have_previous = 0;
    for (int i = 0; i <= requests.size(); i++) begin
      @(negedge hclk);
      if (have_previous) rdata.push_back(hrdata);

      // Address phase
      if (i < requests.size()) begin
        hsel   = requests[i].select;
        htrans = requests[i].trans;
        hready = requests[i].ready;
        hwrite = requests[i].write;
        hsize  = requests[i].size;
        haddr  = requests[i].addr;
      end else begin
        idle_address();
      end

      // Data phase
      hwdata = (have_previous && previous.write) ? previous.wdata : $urandom();

      if (i < requests.size()) begin
        previous      = requests[i];
        have_previous = 1;
      end
    end
    @(negedge hclk);
    hwdata = $urandom();
  endtask

  function void idle_address();
    hsel   = 0;
    htrans = 2'b00;
    hready = 1;
    hwrite = $urandom();
    hsize  = 3'b010;
    haddr  = $urandom();
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    ahb_request_t requests [$];
    logic [31:0]  rdata    [$];

    requests.push_back(ahb_write(addr, data));
    run(requests, rdata);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    ahb_request_t requests [$];
    logic [31:0]  rdata    [$];

    requests.push_back(ahb_read(addr));
    run(requests, rdata);
    data = rdata[0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
