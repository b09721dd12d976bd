// Core registers
module rdoq_core_registers #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             apb_reset,

  // request from the APB slave
  input  logic             request_toggle,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,

  // response to the APB slave
  output logic             acknowledge_toggle,
  output logic [31:0]      response_data,
  output logic             response_error,

  // status
  input  logic             window_open,
  input  logic             window_pending,
  input  logic [LANES-1:0] lane_busy,
  input  logic             block_idle,
  input  logic [10:0]      position,

  // error events
  input  logic             frame_error,
  input  logic             code_error,

  // table update
  output logic             close,
  output logic             word_valid,
  output logic [31:0]      word_data,
  input  logic             word_done
);

  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] ERROR = 10'd2;
  localparam logic [9:0] CTRL = 10'd3;
  localparam logic [9:0] PROB = 10'd4;
  localparam logic [9:0] POSITION = 10'd5;
  localparam logic [10:0] WORDS_PER_FRAME = 11'd1584;

  logic        crossing_reset;
  logic        request_synced;
  logic        serving;
  logic        start;
  logic        complete;
  logic [2:0]  error_bits;
  logic [2:0]  error_clear;
  logic        sequence_error;
  logic        close_request;
  logic        word_request;
  logic [31:0] read_value;
  logic        access_error;

  assign crossing_reset = rst || apb_reset;

  rdoq_toggle_sync u_request_sync (
    .clk(clk),
    .toggle(request_toggle),
    .synced(request_synced)
  );

  // A request is new while its toggle differs from the acknowledge. Nothing
  // starts while either reset holds the crossing: the acknowledge is forced
  // to 0 then, and the synchronized toggle may still show the last request.
  assign start = !crossing_reset && (request_synced != acknowledge_toggle) && !serving;
  assign complete = position == WORDS_PER_FRAME;

  // Decode the request
  assign close_request = request_write && request_address == CTRL && request_data[0];
  assign word_request = request_write && request_address == PROB;
  assign sequence_error = start && access_error && (request_address == CTRL || request_address == PROB);
  assign error_clear = start && request_write && request_address == ERROR ? request_data[2:0] : 3'd0;

  always_comb begin
    read_value = 32'd0;
    access_error = 1'b0;
    case (request_address)
      STATUS: begin
        read_value[0] = window_open;
        read_value[1] = window_pending;
        read_value[2] = complete;
        read_value[3] = block_idle;
        read_value[4 +: LANES] = lane_busy;
        access_error = request_write;
      end
      ERROR: begin
        read_value[2:0] = error_bits;
      end
      CTRL: begin
        access_error = close_request && !(window_open && complete);
      end
      PROB: begin
        access_error = word_request && !(window_open && !complete);
      end
      POSITION: begin
        read_value[10:0] = position;
        access_error = request_write;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // Serve a request, waiting for the cost generator on a PROB word
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge_toggle <= 1'b0;
      serving <= 1'b0;
      response_error <= 1'b1;
      word_valid <= 1'b0;
      close <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      close <= 1'b0;
      if (start) begin
        response_error <= access_error;
        if (word_request && !access_error) begin
          serving <= 1'b1;
          word_valid <= 1'b1;
        end else begin
          acknowledge_toggle <= request_synced;
          close <= close_request && !access_error;
        end
      end else if (serving && word_done) begin
        serving <= 1'b0;
        acknowledge_toggle <= request_synced;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_data <= request_write ? 32'd0 : read_value;
      word_data <= request_data;
    end
  end

  // Sticky errors; an event in the same cycle as a clear wins
  always_ff @(posedge clk) begin
    if (rst)
      error_bits <= 3'd0;
    else
      error_bits <= (error_bits & ~error_clear) | {sequence_error, code_error, frame_error};
  end

endmodule
