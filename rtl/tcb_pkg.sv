package tcb_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 12;

  // storage
  localparam int SLOTS = 128;
  localparam int CHUNKS = 256;
  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SUBBANKS = 4;
  localparam int WORD_BITS = 128;
  localparam int MAX_ORDER = 6;

  // scan chains at the top: 0 to 2 core_clk, 3 reg_clk, then two per bank
  localparam int BANK_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_REG_CHAINS;
  localparam int SCAN_CHAINS = TOP_CHAINS + BANKS * BANK_CHAINS;

  // base table entry, one per slot
  typedef struct packed {
    logic [1:0] mode;
    logic [3:0] stride4;
    logic [2:0] order;
    logic [7:0] base;
  } base_entry_t;

  // descriptor table entry, 64 bits, one per slot
  typedef struct packed {
    logic [36:0] unused;
    logic [1:0] mode;
    logic [2:0] order;
    logic [7:0] base;
    logic [3:0] stride4;
    logic [4:0] attrs_m1;
    logic [4:0] cps_m1;
  } descriptor_t;

endpackage
