// ============================================================================
// mre_pkg.sv : shared types and constants of the mirror engine
// ============================================================================

package mre_pkg;

  // --------------------------------------------------------------- sizes
  localparam int TAG_W        = 8;
  localparam int GEN_W        = 8;
  localparam int TAGS         = 256;
  localparam int BUF_WORDS    = 2048;
  localparam int ADDR_W       = 11;
  localparam int POS_W        = 12;
  localparam int BANKS        = 8;
  localparam int ROW_W        = 8;
  localparam int FRAME_WORDS  = 128;
  localparam int RX_MAX_WORDS = 64;
  localparam int MAX_LENGTH   = 32768;

  // --------------------------------------------------------------- frame fields
  localparam logic [7:0]  RCTL_DATA     = 8'h01;
  localparam logic [7:0]  RCTL_XFER_RDY = 8'h05;
  localparam logic [7:0]  RCTL_CMND     = 8'h06;
  localparam logic [7:0]  RCTL_RSP      = 8'h07;
  localparam logic [7:0]  TYPE_FCP      = 8'h08;
  localparam logic [23:0] FCTL_CMND     = 24'h290000;
  localparam logic [23:0] FCTL_DATA     = 24'h000008;
  localparam logic [23:0] FCTL_DATA_END = 24'h090008;
  localparam logic [15:0] RXID_NONE     = 16'hFFFF;
  localparam logic [7:0]  FCP_CNTL_WR   = 8'h01;

  // --------------------------------------------------------------- completion codes
  localparam logic [2:0] CODE_GOOD       = 3'd0;
  localparam logic [2:0] CODE_TARGET     = 3'd1;
  localparam logic [2:0] CODE_REJECTED   = 3'd2;
  localparam logic [2:0] CODE_PROTOCOL   = 3'd3;
  localparam logic [2:0] CODE_PORT_RESET = 3'd4;
  localparam logic [2:0] CODE_TIMEOUT    = 3'd5;

  // --------------------------------------------------------------- register ring
  localparam logic [3:0]  RING_NODE       = 4'h2;
  localparam logic [31:0] ID_VALUE        = 32'h4D52_4503;
  localparam logic [15:0] TIMEOUT_RESET   = 16'h0400;
  localparam int          TIMEOUT_UNIT    = 4096;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_S_ID        = 8'h02;
  localparam logic [7:0] REG_P0_D_ID     = 8'h03;
  localparam logic [7:0] REG_P1_D_ID     = 8'h04;
  localparam logic [7:0] REG_TIMEOUT     = 8'h05;
  localparam logic [7:0] REG_STATUS      = 8'h06;
  localparam logic [7:0] REG_P0_STALE    = 8'h08;
  localparam logic [7:0] REG_P1_STALE    = 8'h09;
  localparam logic [7:0] REG_P0_RX_DROP  = 8'h0A;
  localparam logic [7:0] REG_P1_RX_DROP  = 8'h0B;
  localparam logic [7:0] REG_P0_TIMEOUT  = 8'h0C;
  localparam logic [7:0] REG_P1_TIMEOUT  = 8'h0D;
  localparam logic [7:0] REG_P0_PROTO    = 8'h0E;
  localparam logic [7:0] REG_P1_PROTO    = 8'h0F;
  localparam logic [7:0] REG_HOST_REJECT = 8'h10;
  localparam logic [7:0] REG_HOST_TLAST  = 8'h11;

  // --------------------------------------------------------------- command queue entry
  typedef struct packed {
    logic [2:0]       spare;
    logic             reject;
    logic [POS_W-1:0] base;
    logic [TAG_W-1:0] tag;
    logic [7:0]       attr;
    logic [15:0]      cmd_id;
    logic [15:0]      length;
    logic [63:0]      lun;
    logic [127:0]     cdb;
  } cmd_entry_t;

  // --------------------------------------------------------------- FCP_CMND request
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;
    logic [7:0]       attr;
    logic [15:0]      length;
    logic [63:0]      lun;
    logic [127:0]     cdb;
  } cmnd_t;

  // --------------------------------------------------------------- pending burst
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;
    logic [15:0]      rx_id;
    logic [POS_W-1:0] start;
    logic [15:0]      offset;
    logic [11:0]      words;
  } burst_t;

  // --------------------------------------------------------------- received frame event
  typedef struct packed {
    logic        is_rsp;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] data_ro;
    logic [31:0] burst_len;
    logic        rsp_good;
    logic        rsp_format_error;
    logic [7:0]  scsi_status;
    logic [3:0]  sense_key;
    logic [7:0]  asc;
    logic [7:0]  ascq;
  } rx_event_t;

  // --------------------------------------------------------------- exchange end, to the merger
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [15:0]      cmd_id;
    logic             good;
    logic [2:0]       code;
    logic [7:0]       scsi_status;
    logic [3:0]       sense_key;
    logic [7:0]       asc;
    logic [7:0]       ascq;
  } rsp_t;

  // --------------------------------------------------------------- host completion
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [7:0]       ascq;
    logic [7:0]       asc;
    logic [3:0]       reserved_39;
    logic [3:0]       sense_key;
    logic [7:0]       scsi_status;
    logic [2:0]       reserved_23;
    logic             port;
    logic [2:0]       code;
    logic             good;
    logic [15:0]      cmd_id;
  } completion_t;

endpackage
