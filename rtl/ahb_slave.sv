// AHB-Lite slave

module ahb_slave (
  input  logic        clk,
  input  logic        reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ is taken like NONSEQ, so htrans[0] goes unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Transfer to the bridge
  output logic        transfer_request,
  output logic        transfer_write,
  output logic [15:2] transfer_address,
  output logic [31:0] transfer_write_data,
  input  logic        transfer_done,
  input  logic        transfer_error,
  input  logic [31:0] transfer_read_data
);

  logic        taken;
  logic        malformed;
  logic        error_first;
  logic        wait_q;
  logic        hresp_q;
  logic        held_q;
  logic [31:0] hrdata_q;
  logic [15:2] address_q;
  logic        write_q;

  assign taken = hsel && hready && htrans[1];
  assign malformed = hsize != 3'd2 || haddr[1:0] != 2'b00;
  assign error_first = wait_q && hresp_q;

  // Capture every address phase, in reset too
  always_ff @(posedge clk) begin
    if (hready) begin
      address_q <= haddr[15:2];
      write_q <= hwrite;
    end
  end

  // Data phase state. A transfer in its data phase at reset keeps wait_q
  // through the reset and is marked by held_q for an ERROR at release, so no
  // OKAY slips out. Such a transfer holds hready low, so with hready high in
  // reset wait_q is cleared, which also settles a power-up state.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (error_first) begin
        // Finish an ERROR response already begun
        wait_q <= 1'b0;
      end else if (wait_q && !hready) begin
        held_q <= 1'b1;
      end else if (taken) begin
        wait_q <= 1'b1;
        hresp_q <= 1'b0;
        held_q <= 1'b1;
      end else begin
        wait_q <= 1'b0;
        hresp_q <= 1'b0;
        held_q <= 1'b0;
      end
    end else if (!wait_q) begin
      hresp_q <= 1'b0;
      if (taken) begin
        wait_q <= 1'b1;
        hresp_q <= malformed;
      end
    end else if (hresp_q) begin
      wait_q <= 1'b0;
    end else if (held_q) begin
      hresp_q <= 1'b1;
      held_q <= 1'b0;
    end else if (transfer_done) begin
      wait_q <= transfer_error;
      hresp_q <= transfer_error;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_done) begin
      hrdata_q <= transfer_read_data;
    end
  end

  assign transfer_request = wait_q && !hresp_q && !held_q;
  assign transfer_write = write_q;
  assign transfer_address = address_q;
  assign transfer_write_data = hwdata;

  assign hreadyout = !wait_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

endmodule
