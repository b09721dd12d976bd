// APB3 slave
module rdoq_apb_slave (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request to the core registers
  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,

  // response from the core registers
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFIER = 32'h5244_0002;

  logic access_open;
  logic response_ready;
  logic waiting;
  logic acknowledge_synced;
  logic start;
  logic local_access;

  rdoq_toggle_sync u_acknowledge_sync (
    .clk(pclk),
    .toggle(acknowledge_toggle),
    .synced(acknowledge_synced)
  );

  // Start on the first cycle of select, which is normally the setup phase
  assign start = apb_psel && !access_open;
  assign local_access = apb_paddr == 10'd0;

  // Access state and response
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      access_open <= 1'b0;
      waiting <= 1'b0;
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (response_ready && apb_penable) begin
      access_open <= 1'b0;
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      access_open <= 1'b1;
      if (local_access || core_reset) begin
        response_ready <= 1'b1;
        apb_pslverr <= apb_pwrite || !local_access;
      end else begin
        waiting <= 1'b1;
      end
    end else if (waiting) begin
      if (core_reset) begin
        waiting <= 1'b0;
        response_ready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (acknowledge_synced == request_toggle) begin
        waiting <= 1'b0;
        response_ready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end
  end

  // Drop the response in the first cycle of the APB reset, since the
  // registered ready can still be high then.
  assign apb_pready = response_ready && !apb_reset;

  // Read data
  always_ff @(posedge pclk) begin
    if (start && local_access)
      apb_prdata <= apb_pwrite ? 32'd0 : IDENTIFIER;
    else if (start && core_reset)
      apb_prdata <= 32'd0;
    else if (waiting && (core_reset || acknowledge_synced == request_toggle))
      apb_prdata <= core_reset ? 32'd0 : response_data;
  end

  // Open a request; either reset clears the toggle on this side
  always_ff @(posedge pclk) begin
    if (apb_reset || core_reset)
      request_toggle <= 1'b0;
    else if (start && !local_access)
      request_toggle <= ~request_toggle;
  end

  // Hold the request fields while the request is open
  always_ff @(posedge pclk) begin
    if (start && !local_access) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

endmodule
