// rdoq shared types
package rdoq_pkg;

  // path metric
  localparam int METRIC_BITS = 26;
  localparam logic [METRIC_BITS-1:0] METRIC_MAX = '1;

  // block descriptor, after unused codes are replaced
  typedef struct packed {
    logic [1:0]  size;
    logic        plane;
    logic        reference;
    logic [1:0]  context0;
    logic [15:0] multiplier;
    logic [10:0] dc_step;
    logic [10:0] ac_step;
    logic [3:0]  shift;
  } descriptor_t;

  // coefficient word
  typedef struct packed {
    logic [3:0]  context_code;
    logic [11:0] residual;
    logic [15:0] level;
  } coef_word_t;

  // one position of a walk, in reverse scan order
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [9:0]  position;
    coef_word_t  word;
    descriptor_t descriptor;
    logic [6:0]  survivor_base;
  } walk_t;

  // one step of the trellis
  typedef struct packed {
    logic                   step;
    logic                   decide;
    logic                   start;
    logic [METRIC_BITS-1:0] branch_00;
    logic [METRIC_BITS-1:0] branch_01;
    logic [METRIC_BITS-1:0] branch_10;
    logic [METRIC_BITS-1:0] branch_11;
    logic [METRIC_BITS-1:0] end_0;
    logic [METRIC_BITS-1:0] end_1;
    logic [METRIC_BITS-1:0] start_0;
    logic [METRIC_BITS-1:0] start_1;
    logic [9:0]             step_index;
    logic [6:0]             survivor_base;
  } branch_t;

  // survivor options
  localparam logic [1:0] OPTION_STATE0 = 2'd0;
  localparam logic [1:0] OPTION_STATE1 = 2'd1;
  localparam logic [1:0] OPTION_END    = 2'd2;

  // result beat
  localparam int RESULT_BITS = 48;

endpackage
