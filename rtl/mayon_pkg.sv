// Shared sizes, entry formats and request types of the Mayon-MMU.
package mayon_pkg;

  // SIZES
  localparam int NUM_BANKS = 4;
  localparam int NUM_PORTS = 2;
  localparam int VPN_W = 36;
  localparam int ASID_W = 16;
  localparam int TAG_W = 8;
  localparam int PPN_W = 40;
  localparam int PERM_W = 7;
  localparam int WALKER_ID_W = 4;
  localparam int MAX_WALKERS = 16;
  localparam int MISS_QUEUE_DEPTH = 16;
  localparam int MERGE_DEPTH = 8;
  localparam int L2_ADDR_W = 46;
  localparam int MAX_CREDITS = 16;
  localparam int SWEEP_ROWS = 128;

  // PERMISSION BITS
  localparam int PERM_R = 6;
  localparam int PERM_W_BIT = 5;
  localparam int PERM_X = 4;
  localparam int PERM_U = 3;
  localparam int PERM_G = 2;
  localparam int PERM_A = 1;
  localparam int PERM_D = 0;

  // FAULT CODES
  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_PAGE = 2'd1;
  localparam logic [1:0] FAULT_ACCESS = 2'd2;

  // TLB ENTRY, 128 bits, two to a macro row (way 0 or 2 in bits 127:0)
  localparam int TLB_VALID = 127;
  localparam int TLB_TAG_HI = 126;    // vpn[35:9]
  localparam int TLB_TAG_LO = 100;
  localparam int TLB_ASID_HI = 99;
  localparam int TLB_ASID_LO = 84;
  localparam int TLB_PPN_HI = 83;
  localparam int TLB_PPN_LO = 44;
  localparam int TLB_PERM_HI = 43;
  localparam int TLB_PERM_LO = 37;
  localparam int TLB_PARITY_TAG = 36; // even parity over valid, tag and ASID
  localparam int TLB_PARITY_DATA = 35; // even parity over PPN and permissions

  // PREFETCH BUFFER WORDS, 64 bits each
  localparam int PB_TAG_VALID = 63;
  localparam int PB_TAG_VPN_HI = 62;  // vpn[35:9]
  localparam int PB_TAG_VPN_LO = 36;
  localparam int PB_TAG_ASID_HI = 35;
  localparam int PB_TAG_ASID_LO = 20;
  localparam int PB_TAG_G = 19;
  localparam int PB_TAG_DIST_HI = 18; // signed harvest distance
  localparam int PB_TAG_DIST_LO = 15;
  localparam int PB_TAG_PARITY = 14;  // even parity over bits 63:15
  localparam int PB_DATA_PPN_HI = 63;
  localparam int PB_DATA_PPN_LO = 24;
  localparam int PB_DATA_PERM_HI = 23;
  localparam int PB_DATA_PERM_LO = 17;
  localparam int PB_DATA_PARITY = 16; // even parity over bits 63:17

  // REQUEST AND RESULT TYPES
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [ASID_W-1:0] asid;
    logic port;
    logic [TAG_W-1:0] tag;
  } lookup_req_t;

  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic [PERM_W-1:0] perm;
    logic [1:0] fault;
  } xlate_t;

  typedef struct packed {
    logic pb;
    logic [VPN_W-1:0] vpn;
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0] ppn;
    logic [PERM_W-1:0] perm;
    logic [3:0] distance;
    logic [WALKER_ID_W-1:0] walker;
    logic demand;
  } fill_t;

endpackage
