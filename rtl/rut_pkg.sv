// Shared sizes, op and event formats of the reclaim-unit tracker
package rut_pkg;

  // drive geometry
  localparam int unsigned NUM_PORTS = 4;
  localparam int unsigned NUM_BANKS = 8;
  localparam int unsigned NUM_UNITS = 2048;
  localparam int unsigned NUM_BANDS = 32;
  localparam int unsigned MAX_CAND = 16;

  // field widths
  localparam int unsigned UNIT_W = 11;
  localparam int unsigned AMT_W = 5;
  localparam int unsigned MAMT_W = 7;
  localparam int unsigned CNT_W = 19;
  localparam int unsigned EPOCH_W = 13;
  localparam int unsigned BAND_W = 5;
  localparam int unsigned OCC_W = 12;
  localparam int unsigned CAND_W = 4;
  localparam int unsigned WORD_W = 7;
  localparam int unsigned ENTRY_W = 32;
  localparam int unsigned LINK_W = 39;

  // bank queue and event FIFO, sized by model/throughput.py
  localparam int unsigned QUEUE_DEPTH = 8;
  localparam int unsigned ENQ_PER_CYCLE = 2;
  localparam int unsigned EVQ_DEPTH = 8;

  // reset values of the configuration
  localparam logic [CNT_W-1:0] CAP_RESET = 19'd262144;
  localparam logic [4:0] EPOCH_SHIFT_RESET = 5'd16;

  // insert port ops
  localparam logic [1:0] INS_OPEN = 2'b01;
  localparam logic [1:0] INS_CLOSE = 2'b10;

  // bank op kinds
  typedef enum logic [1:0] {
    OP_DEC = 2'd0,
    OP_OPEN = 2'd1,
    OP_CLOSE = 2'd2,
    OP_UNLINK = 2'd3
  } op_kind_e;

  // one op on its way to a bank; arg is the amount (DEC) or the new count (OPEN)
  typedef struct packed {
    op_kind_e kind;
    logic [UNIT_W-1:0] unit;
    logic [CNT_W-1:0] arg;
    logic [EPOCH_W-1:0] epoch;
    logic use_epoch;
  } op_t;

  // list event kinds, bank to link manager
  typedef enum logic [1:0] {
    EV_MOVE = 2'd0,
    EV_OPEN = 2'd1,
    EV_CLOSE = 2'd2,
    EV_UNLINK = 2'd3
  } ev_kind_e;

  // band is the new band (MOVE, OPEN); stale marks an UNLINK whose unit saw an open or close after scoring
  typedef struct packed {
    ev_kind_e kind;
    logic [UNIT_W-1:0] unit;
    logic [BAND_W-1:0] band;
    logic stale;
  } ev_t;

  // link entry states
  typedef enum logic [1:0] {
    ST_FREE = 2'd0,
    ST_LISTED = 2'd1,
    ST_RECLAIMING = 2'd2
  } unit_state_e;

  // link entry data bits, SEC-DED check bits above them in the macro word
  typedef struct packed {
    logic [UNIT_W-1:0] prev;
    logic [UNIT_W-1:0] next;
    logic [BAND_W-1:0] band;
    unit_state_e state;
    logic [2:0] rsvd;
  } link_entry_t;

  // count bank entry, two per 64-bit macro word (half = unit[3])
  typedef struct packed {
    logic [CNT_W-1:0] count;
    logic [EPOCH_W-1:0] epoch;
  } cnt_entry_t;

  // unlink answers
  typedef enum logic [1:0] {
    UNL_OK = 2'd0,
    UNL_STALE = 2'd1,
    UNL_ERROR = 2'd2
  } unl_status_e;


  // memory BIST broadcast to the eight count-bank collars
  localparam int unsigned SIG_W = 16;

  typedef struct packed {
    logic en;
    logic clear;
    logic ren;
    logic [WORD_W-1:0] raddr;
    logic wen;
    logic [WORD_W-1:0] waddr;
    logic [63:0] wdata;
    logic cmp;
    logic [63:0] exp;
    logic [WORD_W-1:0] cmp_addr;
  } rf_bist_t;

  // memory BIST broadcast to the link-macro collar
  typedef struct packed {
    logic en;
    logic clear;
    logic ce;
    logic we;
    logic [UNIT_W-1:0] addr;
    logic [LINK_W-1:0] wdata;
    logic cmp;
    logic [LINK_W-1:0] exp;
    logic [UNIT_W-1:0] cmp_addr;
  } lk_bist_t;

  // one collar's result: sticky fail, first failing address, MISR signature
  typedef struct packed {
    logic fail;
    logic [UNIT_W-1:0] addr;
    logic [SIG_W-1:0] sig;
  } bist_res_t;

  function automatic logic [2:0] bank_of(input logic [UNIT_W-1:0] unit);
    return unit[2:0];
  endfunction

  function automatic logic [WORD_W-1:0] word_of(input logic [UNIT_W-1:0] unit);
    return unit[10:4];
  endfunction

  function automatic logic half_of(input logic [UNIT_W-1:0] unit);
    return unit[3];
  endfunction

endpackage
