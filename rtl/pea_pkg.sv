// ============================================================================
// pea_pkg.sv
// Microinstruction and broadcast field encodings
// ============================================================================

package pea_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ROWS          = 16;
  localparam int TILE_COLUMNS  = 8;
  localparam int TILES         = 4;
  localparam int PC_BITS       = 9;
  localparam int ADDR_BITS     = 9;
  localparam int SR_MAX        = 32;

  // --------------------------------------------------------------------------
  // Microinstruction word, 64 bits
  //   [63:60] seq_op    [59:40] seq_imm
  //   [39:24] port fields
  //   [23:0]  element fields
  // --------------------------------------------------------------------------
  localparam int OP_HI         = 63;
  localparam int OP_LO         = 60;
  localparam int IMM_HI        = 59;
  localparam int IMM_LO        = 40;

  localparam int RD_EN         = 39;
  localparam int RD_AR_HI      = 38;
  localparam int RD_AR_LO      = 36;
  localparam int RD_INC        = 35;
  localparam int WR_EN         = 34;
  localparam int WR_AR_HI      = 33;
  localparam int WR_AR_LO      = 31;
  localparam int WR_INC        = 30;
  localparam int WR_SRC_HI     = 29;
  localparam int WR_SRC_LO     = 27;
  localparam int WR_MASK       = 26;

  localparam int EL_MASK       = 23;
  localparam int A_SEL_HI      = 22;
  localparam int A_SEL_LO      = 20;
  localparam int P_SEL_HI      = 19;
  localparam int P_SEL_LO      = 17;
  localparam int B_SEL_HI      = 16;
  localparam int B_SEL_LO      = 15;
  localparam int C_SEL_HI      = 14;
  localparam int C_SEL_LO      = 13;
  localparam int G_SEL_HI      = 12;
  localparam int G_SEL_LO      = 10;
  localparam int P_INV         = 9;
  localparam int LUT_HI        = 8;
  localparam int LUT_LO        = 5;
  localparam int SR_OP_HI      = 4;
  localparam int SR_OP_LO      = 3;
  localparam int H_OP_HI       = 2;
  localparam int H_OP_LO       = 1;

  // Sequencer operations
  localparam logic [3:0] OP_NOP     = 4'd0;
  localparam logic [3:0] OP_JUMP    = 4'd1;
  localparam logic [3:0] OP_CALL    = 4'd2;
  localparam logic [3:0] OP_RET     = 4'd3;
  localparam logic [3:0] OP_LOOP    = 4'd4;
  localparam logic [3:0] OP_BR      = 4'd5;
  localparam logic [3:0] OP_BRN     = 4'd6;
  localparam logic [3:0] OP_WAIT    = 4'd7;
  localparam logic [3:0] OP_LDAR    = 4'd8;
  localparam logic [3:0] OP_SETSR   = 4'd9;
  localparam logic [3:0] OP_HALT    = 4'd10;

  // Conditions (seq_imm[12:9] of BR, BRN and WAIT)
  localparam logic [3:0] COND_GOR      = 4'd0;
  localparam logic [3:0] COND_EX       = 4'd1;
  localparam logic [3:0] COND_IN_VALID = 4'd2;
  localparam logic [3:0] COND_IN_FIRST = 4'd3;
  localparam logic [3:0] COND_ALWAYS   = 4'd4;

  // Write sources
  localparam logic [2:0] WSRC_B  = 3'd0;
  localparam logic [2:0] WSRC_A  = 3'd1;
  localparam logic [2:0] WSRC_C  = 3'd2;
  localparam logic [2:0] WSRC_G  = 3'd3;
  localparam logic [2:0] WSRC_P  = 3'd4;
  localparam logic [2:0] WSRC_H  = 3'd5;
  localparam logic [2:0] WSRC_SR = 3'd6;
  localparam logic [2:0] WSRC_S  = 3'd7;

  // A sources
  localparam logic [2:0] ASEL_KEEP = 3'd0;
  localparam logic [2:0] ASEL_M    = 3'd1;
  localparam logic [2:0] ASEL_P    = 3'd2;
  localparam logic [2:0] ASEL_B    = 3'd3;
  localparam logic [2:0] ASEL_SR   = 3'd4;
  localparam logic [2:0] ASEL_ZERO = 3'd5;
  localparam logic [2:0] ASEL_ONE  = 3'd6;
  localparam logic [2:0] ASEL_C    = 3'd7;

  // P sources
  localparam logic [2:0] PSEL_KEEP  = 3'd0;
  localparam logic [2:0] PSEL_M     = 3'd1;
  localparam logic [2:0] PSEL_NORTH = 3'd2;
  localparam logic [2:0] PSEL_EAST  = 3'd3;
  localparam logic [2:0] PSEL_SOUTH = 3'd4;
  localparam logic [2:0] PSEL_WEST  = 3'd5;
  localparam logic [2:0] PSEL_A     = 3'd6;
  localparam logic [2:0] PSEL_B     = 3'd7;

  // B sources
  localparam logic [1:0] BSEL_KEEP  = 2'd0;
  localparam logic [1:0] BSEL_SUM   = 2'd1;
  localparam logic [1:0] BSEL_LOGIC = 2'd2;
  localparam logic [1:0] BSEL_M     = 2'd3;

  // C sources
  localparam logic [1:0] CSEL_KEEP  = 2'd0;
  localparam logic [1:0] CSEL_CARRY = 2'd1;
  localparam logic [1:0] CSEL_ZERO  = 2'd2;
  localparam logic [1:0] CSEL_ONE   = 2'd3;

  // G sources
  localparam logic [2:0] GSEL_KEEP   = 3'd0;
  localparam logic [2:0] GSEL_M      = 3'd1;
  localparam logic [2:0] GSEL_ONE    = 3'd2;
  localparam logic [2:0] GSEL_LOGIC  = 3'd3;
  localparam logic [2:0] GSEL_C      = 3'd4;
  localparam logic [2:0] GSEL_B      = 3'd5;
  localparam logic [2:0] GSEL_AND_M  = 3'd6;
  localparam logic [2:0] GSEL_ANDN_M = 3'd7;

  // SR operations
  localparam logic [1:0] SROP_HOLD  = 2'd0;
  localparam logic [1:0] SROP_SUM   = 2'd1;
  localparam logic [1:0] SROP_M     = 2'd2;
  localparam logic [1:0] SROP_B     = 2'd3;

  // H operations
  localparam logic [1:0] HOP_NONE    = 2'd0;
  localparam logic [1:0] HOP_RELOAD  = 2'd1;
  localparam logic [1:0] HOP_RELEASE = 2'd2;

  // --------------------------------------------------------------------------
  // Element control broadcast (bc_ctl), 31 bits, for the instruction whose
  // PE update edge is E; it reaches the tile pins at E-3.
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0] sr_len_m1;   // SR length minus one, 1 to 31
    logic       wr_mask;
    logic [2:0] wr_src;
    logic       h_load;
    logic [1:0] sr_op;
    logic [3:0] lut;
    logic       p_inv;
    logic [2:0] g_sel;
    logic [1:0] c_sel;
    logic [1:0] b_sel;
    logic [2:0] p_sel;
    logic [2:0] a_sel;
    logic       mask;
  } ctl_t;

  localparam int CTL_BITS = $bits(ctl_t);

  // --------------------------------------------------------------------------
  // Port command broadcast (bc_port), 11 bits, for one PE-memory port cycle;
  // it reaches the tile pins at S-3, where S is the edge at which the SRAMs
  // sample it.
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0] addr;
    logic       ren;
    logic       wen;
  } port_t;

  localparam int PORT_BITS = $bits(port_t);

  // --------------------------------------------------------------------------
  // Shift-plane broadcast (bc_sp), 2 bits, for the edge E at which S moves;
  // same timing as bc_ctl.
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic shift;
    logic exchange;
  } sp_t;

  localparam int SP_BITS = $bits(sp_t);

endpackage
