package tcb_tb_pkg;

  localparam int READ_LATENCY = 9;
  localparam int PC_LATENCY = 3;
  localparam int WAVE_DELAY = 2;
  localparam int COMMIT_DELAY = 3;

  // register addresses
  localparam logic [7:0] SLOT_LIMIT = 8'h00;
  localparam logic [7:0] SWIZZLE = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;
  localparam logic [7:0] SLOT_SELECT = 8'h04;
  localparam logic [7:0] WAVE_STATE = 8'h05;
  localparam logic [7:0] DESC_LO = 8'h06;
  localparam logic [7:0] DESC_HI = 8'h07;

  typedef struct {
    logic [6:0] slot;
    logic [4:0] cp;
    logic [2:0] group;
    logic [3:0] mask;
    logic [31:0] value [4];
  } beat_t;

  // a read request with the expected return of each lane
  typedef struct {
    logic [6:0] slot;
    logic [5:0] tag;
    logic [3:0] lanes;
    logic [19:0] cps;
    logic [19:0] attrs;
    logic [2:0] bank [4];
    logic [2:0] subbank [4];
    logic [3:0] known;
    logic [31:0] value [4];
    bit exact;
    int first;
  } read_t;

  // one lane's return, expected on the lane of its bank
  typedef struct {
    int request;
    logic [5:0] tag;
    logic [1:0] lane;
    logic [2:0] subbank;
    bit known;
    logic [31:0] value;
    int accepted;
    bit exact;
  } return_t;

  typedef struct {
    logic [4:0] cps_m1;
    logic [4:0] attrs_m1;
    int start;
    int accept;
    int slot;
    int response;
  } alloc_t;

  typedef struct {
    logic [6:0] slot;
    bit last;
    bit empty;
  } wave_t;

  typedef struct {
    logic [6:0] slot;
    logic half;
    logic [255:0] data;
    int start;
    int accept;
    bit check;
    bit known;
  } constant_t;

  typedef struct {
    bit known;
    logic [255:0] data;
  } constant_result_t;

  typedef struct {
    int cps;
    int attrs;
    int base;
    int order;
    int mode;
  } patch_t;

  // a case file stands for each 128-bit word by a 32-bit value
  function automatic logic [127:0] expand(logic [31:0] value);
    logic [31:0] rotated;
    logic [31:0] product;
    rotated = {value[18:0], value[31:19]};
    product = value * 32'h0100_0193;
    return {product, rotated ^ 32'h9E37_79B9, ~value, value};
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value * 32'h9E37_79B1;
    return mixed ^ (mixed >> 15);
  endfunction

  function automatic int stride_of(int attrs);
    return 4 * ((attrs + 3) / 4);
  endfunction

  function automatic int order_of(int cps, int attrs);
    int order;
    order = 0;
    while ((16 << order) < cps * stride_of(attrs))
      order++;
    return order;
  endfunction

  function automatic logic [1:0] bank_of(int position, int row, int slot, int mode);
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] row_low;
    logic [1:0] slot_low;
    low = position[1:0];
    high = position[3:2];
    row_low = row[1:0];
    slot_low = slot[1:0];
    case (mode)
      0: return low;
      1: return low ^ high;
      2: return low ^ high ^ row_low;
      default: return low ^ high ^ row_low ^ slot_low;
    endcase
  endfunction

  function automatic logic [1:0] subbank_of(int position, int row, int slot, int mode);
    logic [1:0] high;
    logic [1:0] row_high;
    logic [1:0] slot_high;
    high = position[3:2];
    row_high = row[3:2];
    slot_high = slot[3:2];
    case (mode)
      0, 1: return high;
      2: return high ^ row_high;
      default: return high ^ row_high ^ slot_high;
    endcase
  endfunction

  // word index, row and position of one attribute of a patch
  function automatic void locate(patch_t patch, int cp, int attr, output int row, output int position, output bit in_run);
    int index;
    int offset;
    index = cp * stride_of(patch.attrs) + attr;
    offset = index >> 4;
    in_run = offset < (1 << patch.order);
    row = patch.base + (offset & ((1 << patch.order) - 1));
    position = index & 15;
  endfunction

endpackage
