// ============================================================================
// pea_tb_pkg.sv
// Testbench constants and microinstruction builders
// ============================================================================

package pea_tb_pkg;

  import pea_pkg::*;

  // --------------------------------------------------------------------------
  // APB address map
  // --------------------------------------------------------------------------
  localparam logic [12:0] ADDR_ID        = 13'h1000;
  localparam logic [12:0] ADDR_BRIDGE    = 13'h1004;
  localparam logic [12:0] ADDR_STATUS    = 13'h1010;
  localparam logic [12:0] ADDR_CONTROL   = 13'h1014;

  localparam logic [31:0] ID_VALUE       = 32'h5045_4131;
  localparam logic [31:0] CONTROL_MASK   = 32'h01FF_0003;
  localparam logic [31:0] FRAME_ERR      = 32'h0000_0010;
  localparam logic [31:0] ILLEGAL        = 32'h0000_0020;
  localparam logic [31:0] STATUS_FIELDS  = 32'h01FF_003F;
  localparam logic [31:0] MESH_W_SEL     = 32'h0000_0001;
  localparam logic [31:0] MESH_E_SEL     = 32'h0000_0002;

  localparam int          STORE_WORDS    = 512;

  // --------------------------------------------------------------------------
  // Script operations
  // --------------------------------------------------------------------------
  localparam int SCR_END     = 0;
  localparam int SCR_CONTROL = 1;
  localparam int SCR_START   = 2;
  localparam int SCR_DONE    = 3;
  localparam int SCR_SEND    = 4;
  localparam int SCR_RECV    = 5;
  localparam int SCR_IDLE    = 6;
  localparam int SCR_SYNC    = 7;
  localparam int SCR_STATUS  = 8;
  localparam int SCR_MESHW   = 9;
  localparam int SCR_MESHE   = 10;
  localparam int SCR_EXPW    = 11;
  localparam int SCR_EXPE    = 12;
  localparam int SCR_CLRERR  = 13;
  localparam int SCR_SENDCUT = 14;
  localparam int SCR_RESET   = 15;

  // --------------------------------------------------------------------------
  // Store addresses
  // --------------------------------------------------------------------------
  function automatic logic [12:0] store_low(int word);
    return 13'(word * 8);
  endfunction

  function automatic logic [12:0] store_high(int word);
    return 13'(word * 8 + 4);
  endfunction

  function automatic logic [31:0] control_value(int entry, bit mesh_w, bit mesh_e);
    return {7'd0, 9'(entry), 14'd0, mesh_e, mesh_w};
  endfunction

  function automatic logic [31:0] status_value(int stop_pc, int cause, bit error, bit running);
    return {7'd0, 9'(stop_pc), 11'd0, 1'b0, 2'(cause), error, running};
  endfunction

  // --------------------------------------------------------------------------
  // Microinstructions
  // --------------------------------------------------------------------------
  function automatic logic [63:0] seq_word(logic [3:0] op, logic [19:0] imm);
    logic [63:0] word;
    word                = '0;
    word[OP_HI:OP_LO]   = op;
    word[IMM_HI:IMM_LO] = imm;
    return word;
  endfunction

  function automatic logic [63:0] i_nop();
    return seq_word(OP_NOP, '0);
  endfunction

  function automatic logic [63:0] i_halt();
    return seq_word(OP_HALT, '0);
  endfunction

  function automatic logic [63:0] i_jump(int target);
    return seq_word(OP_JUMP, 20'(target & 9'h1FF));
  endfunction

  function automatic logic [63:0] i_call(int target);
    return seq_word(OP_CALL, 20'(target & 9'h1FF));
  endfunction

  function automatic logic [63:0] i_ret();
    return seq_word(OP_RET, '0);
  endfunction

  function automatic logic [63:0] i_loop(int count, int end_addr);
    logic [19:0] imm;
    imm       = '0;
    imm[18:9] = 10'(count - 1);
    imm[8:0]  = 9'(end_addr);
    return seq_word(OP_LOOP, imm);
  endfunction

  function automatic logic [63:0] i_branch(logic [3:0] op, logic [3:0] cond, int target);
    logic [19:0] imm;
    imm       = '0;
    imm[12:9] = cond;
    imm[8:0]  = 9'(target);
    return seq_word(op, imm);
  endfunction

  function automatic logic [63:0] i_wait(logic [3:0] cond);
    logic [19:0] imm;
    imm       = '0;
    imm[12:9] = cond;
    return seq_word(OP_WAIT, imm);
  endfunction

  function automatic logic [63:0] i_ldar(int register, int value);
    logic [19:0] imm;
    imm        = '0;
    imm[11:9]  = 3'(register);
    imm[8:0]   = 9'(value);
    return seq_word(OP_LDAR, imm);
  endfunction

  function automatic logic [63:0] i_write(int register, logic [2:0] source);
    logic [63:0] word;
    word                        = i_nop();
    word[WR_EN]                 = 1'b1;
    word[WR_AR_HI:WR_AR_LO]     = 3'(register);
    word[WR_SRC_HI:WR_SRC_LO]   = source;
    return word;
  endfunction

  function automatic logic [63:0] i_read(int register);
    logic [63:0] word;
    word                    = i_nop();
    word[RD_EN]             = 1'b1;
    word[RD_AR_HI:RD_AR_LO] = 3'(register);
    return word;
  endfunction

  function automatic logic [63:0] i_hop(logic [1:0] h_op);
    logic [63:0] word;
    word                  = i_nop();
    word[H_OP_HI:H_OP_LO] = h_op;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // The bench keeps its own generator so that a seed gives the same stimulus
  // in every simulator, whatever happens to $urandom.
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value  = (state == 0) ? 32'h1234_5678 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] result;
    result  = value * 32'h9E37_79B1;
    result ^= result >> 15;
    result *= 32'h85EB_CA77;
    result ^= result >> 13;
    return result;
  endfunction

endpackage
