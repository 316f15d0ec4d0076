// ----------------------------------------------------------------------------
// evpn_pkg.sv  Shared sizes, codes and field positions
// ----------------------------------------------------------------------------

package evpn_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANK_WAYS    = 6;
  localparam int WAY_W        = 4;
  localparam int BANKS        = 4;
  localparam int SETS         = 256;
  localparam int SET_W        = 8;
  localparam int ROB_DEPTH    = 32;
  localparam int TAG_W        = 5;
  localparam int BANK_CREDITS = 8;
  localparam int WRITE_DEPTH  = 14;
  localparam int PACE_LIMIT   = 10;
  localparam int NTF_DEPTH    = 32;
  localparam int EVT_CREDITS  = 2;
  localparam int WINDOW_MIN   = 37;

  // ==========================================================================
  // Descriptor, 176 bits
  // ==========================================================================

  localparam int DESC_W      = 176;
  localparam int D_TAG       = 160;   // 175:160
  localparam int D_DA        = 112;   // 159:112
  localparam int D_SA        = 64;    // 111:64
  localparam int D_BD        = 52;    // 63:52
  localparam int D_PORT      = 41;    // 51:41
  localparam int D_ES        = 33;    // 40:33
  localparam int D_REMOTE    = 32;    // 32
  localparam int D_ENTROPY   = 0;     // 31:0

  localparam logic [10:0] EGRESS_PORT = 11'h7FF;

  // ==========================================================================
  // Destination field, 15 bits
  // ==========================================================================

  // 1.nnnnnnnnnnnnnn     next hop (14 bits)
  // 01..gggggggggg       aliasing group (10 bits)
  // 00..ppppppppppp      port (11 bits)
  localparam int DEST_W      = 15;

  // ==========================================================================
  // MAC table entry, 128 bits
  // ==========================================================================

  localparam int ENTRY_W     = 128;
  localparam int E_MAC       = 80;    // 127:80
  localparam int E_BD        = 68;    // 79:68
  localparam int E_SEQ       = 36;    // 67:36
  localparam int E_ES        = 28;    // 35:28
  localparam int E_DEST      = 13;    // 27:13
  localparam int E_VALID     = 12;
  localparam int E_LOCAL     = 11;
  localparam int E_STATIC    = 10;
  localparam int E_STICKY    = 9;
  localparam int E_FROZEN    = 8;
  localparam int E_MOVES     = 5;     // 7:5
  localparam int E_AGE       = 3;     // 4:3
  localparam int E_STAMP     = 0;     // 2:0

  localparam int MOVE_LIMIT  = 5;
  localparam logic [1:0] AGE_FRESH = 2'd3;

  // ==========================================================================
  // Bank request link, top to bank
  // ==========================================================================

  localparam logic [1:0] OP_LOOKUP  = 2'd0;
  localparam logic [1:0] OP_LEARN   = 2'd1;
  localparam logic [1:0] OP_INSTALL = 2'd2;
  localparam logic [1:0] OP_DELETE  = 2'd3;

  localparam int REQ_W       = 132;
  localparam int RQ_OP       = 130;   // 131:130
  localparam int RQ_TAG      = 125;   // 129:125
  localparam int RQ_SET      = 117;   // 124:117
  localparam int RQ_MAC      = 69;    // 116:69
  localparam int RQ_BD       = 57;    // 68:57
  localparam int RQ_SEQ      = 25;    // 56:25
  localparam int RQ_ES       = 17;    // 24:17
  localparam int RQ_DEST     = 2;     // 16:2
  localparam int RQ_STATIC   = 1;
  localparam int RQ_STICKY   = 0;

  // ==========================================================================
  // Bank response link, bank to top
  // ==========================================================================

  localparam int RSP_W       = 39;
  localparam int RS_TAG      = 34;    // 38:34
  localparam int RS_OP       = 32;    // 33:32
  localparam int RS_HIT      = 31;
  localparam int RS_OUTCOME  = 28;    // 30:28
  localparam int RS_RELEASE  = 26;    // 27:26
  localparam int RS_DEST     = 11;    // 25:11
  localparam int RS_ES       = 3;     // 10:3
  localparam int RS_LOCAL    = 2;
  localparam int RS_STATIC   = 1;
  localparam int RS_FROZEN   = 0;

  // Response op: lookup, learn, install or delete, walker
  localparam logic [1:0] RSP_LOOKUP  = 2'd0;
  localparam logic [1:0] RSP_LEARN   = 2'd1;
  localparam logic [1:0] RSP_INSTALL = 2'd2;
  localparam logic [1:0] RSP_WALKER  = 2'd3;

  // Outcome of a lookup or learn
  localparam logic [2:0] SA_MISS    = 3'd0;
  localparam logic [2:0] SA_HIT     = 3'd1;
  localparam logic [2:0] SA_LEARNED = 3'd2;
  localparam logic [2:0] SA_MOVED   = 3'd3;
  localparam logic [2:0] SA_FROZE   = 3'd4;
  localparam logic [2:0] SA_PINNED  = 3'd5;
  localparam logic [2:0] SA_FULL    = 3'd6;

  // Outcome of an install or delete
  localparam logic [2:0] IN_INSERTED = 3'd1;
  localparam logic [2:0] IN_REPLACED = 3'd2;
  localparam logic [2:0] IN_OLDER    = 3'd3;
  localparam logic [2:0] IN_FULL     = 3'd4;
  localparam logic [2:0] IN_DELETED  = 3'd5;
  localparam logic [2:0] IN_ABSENT   = 3'd6;

  // ==========================================================================
  // Notification, 128 bits
  // ==========================================================================

  localparam int NTF_W       = 128;
  localparam int N_EVENT     = 125;   // 127:125
  localparam int N_MAC       = 77;    // 124:77
  localparam int N_BD        = 65;    // 76:65
  localparam int N_SEQ       = 33;    // 64:33
  localparam int N_ES        = 25;    // 32:25
  localparam int N_DEST      = 10;    // 24:10
  localparam int N_MOVES     = 7;     // 9:7
  localparam int N_FROZEN    = 6;
  localparam int N_STICKY    = 5;
  localparam int N_STATIC    = 4;
  localparam int N_WAY       = 0;     // 3:0

  localparam logic [2:0] EV_LEARN   = 3'd1;
  localparam logic [2:0] EV_MOVE    = 3'd2;
  localparam logic [2:0] EV_FREEZE  = 3'd3;
  localparam logic [2:0] EV_AGE_OUT = 3'd4;
  localparam logic [2:0] EV_EVICT   = 3'd5;

  // ==========================================================================
  // Result, 96 bits
  // ==========================================================================

  localparam int RES_W       = 96;
  localparam int R_TAG       = 80;    // 95:80
  localparam int R_ACTION    = 78;    // 79:78
  localparam int R_REASON    = 74;    // 77:74
  localparam int R_OUT_KIND  = 72;    // 73:72
  localparam int R_OUT_INDEX = 58;    // 71:58
  localparam int R_DA_ES     = 50;    // 57:50
  localparam int R_GROUP     = 40;    // 49:40
  localparam int R_COUNT     = 37;    // 39:37
  localparam int R_MEMBER    = 35;    // 36:35
  localparam int R_SA_OUTCOME = 32;   // 34:32
  localparam int R_SA_HIT    = 31;
  localparam int R_DA_HIT    = 30;
  localparam int R_DA_LOCAL  = 29;
  localparam int R_DA_STATIC = 28;
  localparam int R_DA_FROZEN = 27;
  localparam int R_DF        = 26;
  localparam int R_BD        = 14;    // 25:14
  localparam int R_BD_FLAGS  = 0;     // 13:0

  localparam logic [1:0] ACT_FORWARD = 2'd0;
  localparam logic [1:0] ACT_FLOOD   = 2'd1;
  localparam logic [1:0] ACT_DROP    = 2'd2;

  localparam logic [1:0] OUT_PORT    = 2'd0;
  localparam logic [1:0] OUT_NEXTHOP = 2'd1;
  localparam logic [1:0] OUT_FLOOD   = 2'd2;
  localparam logic [1:0] OUT_NONE    = 2'd3;

  localparam logic [3:0] WHY_NONE          = 4'd0;
  localparam logic [3:0] WHY_BD_INVALID    = 4'd1;
  localparam logic [3:0] WHY_FOREIGN_BD    = 4'd2;
  localparam logic [3:0] WHY_DF_INGRESS    = 4'd3;
  localparam logic [3:0] WHY_DF_EGRESS     = 4'd4;
  localparam logic [3:0] WHY_SPLIT_HORIZON = 4'd5;
  localparam logic [3:0] WHY_GROUP_INVALID = 4'd6;
  localparam logic [3:0] WHY_CORE_TO_CORE  = 4'd7;
  localparam logic [3:0] WHY_BUM           = 4'd8;
  localparam logic [3:0] WHY_UNKNOWN       = 4'd9;
  localparam logic [3:0] WHY_EGRESS_PASS   = 4'd10;

  // ==========================================================================
  // Resolution tables
  // ==========================================================================

  // ES entry, 128 bits
  localparam int ES_VALID    = 124;
  localparam int ES_ALL_ACTIVE = 123;
  localparam int ES_HRW      = 122;
  localparam int ES_ORDINAL  = 119;   // 121:119
  localparam int ES_PEERS    = 116;   // 118:116
  localparam int ES_DIGEST0  = 0;     // peer p at 29*p +: 29
  localparam int DIGEST_W    = 29;

  // BD entry, 64 bits
  localparam int BD_VALID    = 29;
  localparam int BD_LEARN    = 28;
  localparam int BD_FLOOD    = 14;    // 27:14
  localparam int BD_FLAGS    = 0;     // 13:0

  // Aliasing-group entry, 64 bits
  localparam int AG_COUNT    = 56;    // 58:56
  localparam int AG_HOP0     = 0;     // hop h at 14*h +: 14

  // HRW weight constants
  localparam logic [30:0] HRW_MULT = 31'd1103515245;
  localparam logic [30:0] HRW_ADD  = 31'd12345;

  // ==========================================================================
  // Resolution intake and head links, top to resolve
  // ==========================================================================

  localparam logic [1:0] IN_LOOKUP   = 2'd0;
  localparam logic [1:0] IN_ES_WRITE = 2'd1;
  localparam logic [1:0] IN_BD_WRITE = 2'd2;
  localparam logic [1:0] IN_AG_STAGE = 2'd3;

  localparam int RIN_W       = 138;
  // lookup: 80 DA group bit, 79:64 tag, 63:52 BD, 51:41 port, 40:33 ES,
  // 32 remote, 31:0 entropy
  localparam int RI_DA_GROUP = 80;
  localparam int RI_XTAG     = 64;
  localparam int RI_BD       = 52;
  localparam int RI_PORT     = 41;
  localparam int RI_ES       = 33;
  localparam int RI_REMOTE   = 32;
  localparam int RI_ENTROPY  = 0;
  // table write: 137:128 index, 127:0 data
  localparam int RI_INDEX    = 128;

  localparam int HEAD_W      = 32;
  localparam int HD_INSTALL  = 31;    // 1: aliasing-group write staged under this tag
  localparam int HD_DA_HIT   = 30;
  localparam int HD_DA_DEST  = 15;    // 29:15
  localparam int HD_DA_ES    = 7;     // 14:7
  localparam int HD_DA_LOCAL = 6;
  localparam int HD_DA_STATIC = 5;
  localparam int HD_DA_FROZEN = 4;
  localparam int HD_SA_HIT   = 3;
  localparam int HD_SA_OUTCOME = 0;   // 2:0

endpackage
