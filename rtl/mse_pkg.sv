// ============================================================================
// mse_pkg.sv
// Shared sizes, timing constants and message codes
// ============================================================================
package mse_pkg;

  // sizing
  localparam int GHASH_DIGIT   = 16;
  localparam int GHASH_CYCLES  = 128 / GHASH_DIGIT;
  localparam int BEAT_DELAY    = 27;
  localparam int RETURN_BLOCKS = 8;
  localparam int LANES         = 4;
  localparam int SA_COUNT      = 256;

  // scan chains per level
  localparam int LANE_CHAINS   = 2;
  localparam int FRAME_CHAINS  = 4;
  localparam int TOP_CHAINS    = 16;

  // broadcast word
  localparam int KEY_BITS      = 256;
  localparam int HPOW_BITS     = 512;
  localparam int IV_BITS       = 96;
  localparam int CONTEXT_BITS  = KEY_BITS + HPOW_BITS + IV_BITS;

  // chain message kinds
  localparam logic [2:0] KIND_INFO     = 3'd0;
  localparam logic [2:0] KIND_AAD      = 3'd1;
  localparam logic [2:0] KIND_AAD_MASK = 3'd2;
  localparam logic [2:0] KIND_DATA     = 3'd3;
  localparam logic [2:0] KIND_LEN      = 3'd4;
  localparam logic [2:0] KIND_END      = 3'd5;
  localparam logic [2:0] KIND_HALT     = 3'd6;

  // return kinds
  localparam logic CT_KIND_DATA = 1'b0;
  localparam logic CT_KIND_MASK = 1'b1;

  // register map, word addresses
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_ENCRYPTED  = 16'h0002;
  localparam logic [15:0] ADDR_BYPASSED   = 16'h0003;
  localparam logic [15:0] ADDR_DISCARDED  = 16'h0004;
  localparam logic [15:0] ADDR_STAGE      = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND    = 16'h0020;
  localparam logic [15:0] ADDR_ATTR       = 16'h0100;
  localparam logic [15:0] ADDR_PN         = 16'h0200;
  localparam logic [15:0] ADDR_SCI        = 16'h0400;
  localparam logic [31:0] ID_VALUE        = 32'h4D53_4554;

  // command table codes
  localparam logic [2:0] TABLE_KEY  = 3'd0;
  localparam logic [2:0] TABLE_HPOW = 3'd1;
  localparam logic [2:0] TABLE_SALT = 3'd2;
  localparam logic [2:0] TABLE_PN   = 3'd3;
  localparam logic [2:0] TABLE_SCI  = 3'd4;

  // frame partition register operations
  localparam logic [2:0] CFG_READ_ATTR  = 3'd0;
  localparam logic [2:0] CFG_WRITE_ATTR = 3'd1;
  localparam logic [2:0] CFG_READ_PN    = 3'd2;
  localparam logic [2:0] CFG_WRITE_PN   = 3'd3;
  localparam logic [2:0] CFG_READ_SCI   = 3'd4;
  localparam logic [2:0] CFG_WRITE_SCI  = 3'd5;
  localparam logic [2:0] CFG_READ_COUNT = 3'd6;
  localparam logic [2:0] CFG_CHECK      = 3'd7;

  // frame constants
  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6   = 16'h86DD;
  localparam logic [15:0] ETHERTYPE_MACSEC = 16'h88E5;
  localparam logic [15:0] VXLAN_PORT       = 16'd4789;
  localparam logic [7:0]  PROTOCOL_UDP     = 8'd17;

endpackage
