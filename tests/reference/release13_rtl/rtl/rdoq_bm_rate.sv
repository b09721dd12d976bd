// rdoq rate select of one lower state
module rdoq_bm_rate (
  input  logic [11:0][9:0] lower_costs,
  input  logic [11:0][9:0] upper_costs,
  input  logic [7:0]       lower_continuation,
  input  logic [7:0]       upper_continuation,
  input  logic             slot,
  input  logic             relief,
  input  logic [3:0]       token_0,
  input  logic [3:0]       token_1,
  input  logic [3:0]       side_0,
  input  logic [3:0]       side_1,
  output logic [10:0]      rate_0,
  output logic [10:0]      rate_1,
  output logic [9:0]       rate_end
);

  logic [11:0][9:0] context_costs;
  logic [15:0][9:0] costs;
  logic [7:0]       continuation;
  logic [7:0]       relief_cost;

  // pick the context of the slot
  assign context_costs = slot ? upper_costs : lower_costs;

  // Tokens stop at 11; the spare indexes repeat CAT6 so that every read is defined.
  assign costs = {{4{context_costs[11]}}, context_costs};
  assign continuation = slot ? upper_continuation : lower_continuation;
  assign relief_cost = relief ? continuation : 8'd0;

  // A token after a ZERO pays its cost less the continuation cost, which
  // every token cost but EOB contains, so the rate stays positive.
  assign rate_0 = {1'b0, costs[token_0]} + {3'b000, side_0, 4'b0000} - {3'b000, relief_cost};
  assign rate_1 = {1'b0, costs[token_1]} + {3'b000, side_1, 4'b0000} - {3'b000, relief_cost};
  assign rate_end = costs[0];

endmodule
