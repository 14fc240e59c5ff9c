// Opcodes, fields and sizes shared by the Urbino-FPU units.
package fpu_pkg;

  // OPCODES
  localparam logic [4:0] OP_FADD   = 5'h00;
  localparam logic [4:0] OP_FSUB   = 5'h01;
  localparam logic [4:0] OP_FMUL   = 5'h02;
  localparam logic [4:0] OP_FMADD  = 5'h03;
  localparam logic [4:0] OP_FMSUB  = 5'h04;
  localparam logic [4:0] OP_FNMSUB = 5'h05;
  localparam logic [4:0] OP_FNMADD = 5'h06;
  localparam logic [4:0] OP_FEQ    = 5'h08;
  localparam logic [4:0] OP_FLT    = 5'h09;
  localparam logic [4:0] OP_FLE    = 5'h0A;
  localparam logic [4:0] OP_FCVTF  = 5'h0C;
  localparam logic [4:0] OP_FCVTIF = 5'h0D;
  localparam logic [4:0] OP_FCVTFI = 5'h0E;
  localparam logic [4:0] OP_FDIV   = 5'h10;
  localparam logic [4:0] OP_FSQRT  = 5'h11;
  localparam logic [4:0] OP_CFGW   = 5'h1E;
  localparam logic [4:0] OP_CFGR   = 5'h1F;

  // ROUNDING MODES
  localparam logic [2:0] RM_RNE = 3'd0;
  localparam logic [2:0] RM_RMM = 3'd1;
  localparam logic [2:0] RM_RTZ = 3'd2;
  localparam logic [2:0] RM_RUP = 3'd3;
  localparam logic [2:0] RM_RDN = 3'd4;

  // FLAG BITS
  localparam int FLAG_NV = 4;
  localparam int FLAG_DZ = 3;
  localparam int FLAG_OF = 2;
  localparam int FLAG_UF = 1;
  localparam int FLAG_NX = 0;

  // INJECTION POINTS
  localparam int INJ_OPERAND   = 0;
  localparam int INJ_PRODUCT   = 1;
  localparam int INJ_ALIGN     = 2;
  localparam int INJ_SIGN      = 3;
  localparam int INJ_BYPASS    = 4;
  localparam int INJ_NORMALIZE = 5;
  localparam int INJ_ROUND     = 6;
  localparam int INJ_DIVIDE    = 7;
  localparam int INJ_SQRT      = 8;

  // ISSUE WORD
  localparam int ISSUE_W = 48;
  localparam int CFG_W   = 11;

  // FMA CLASS DECODE
  // Decoded in cycle 1 and registered beside the opcode, because the cycle-2 exponent difference and
  // multiplicand select have no room for the opcode compare.
  typedef struct packed {
    logic add;              // FADD, FSUB
    logic mul;
    logic fused;            // FMADD to FNMADD
    logic convert;          // FCVTF
    logic from_integer;
    logic to_integer;
    logic negate_product;
    logic negate_addend;
  } fma_class_t;

  function automatic fma_class_t fma_decode(input logic [4:0] op);
    fma_class_t decoded;
    decoded.add = (op == OP_FADD) | (op == OP_FSUB);
    decoded.mul = (op == OP_FMUL);
    decoded.fused = (op == OP_FMADD) | (op == OP_FMSUB) | (op == OP_FNMSUB) | (op == OP_FNMADD);
    decoded.convert = (op == OP_FCVTF);
    decoded.from_integer = (op == OP_FCVTIF);
    decoded.to_integer = (op == OP_FCVTFI);
    decoded.negate_product = (op == OP_FNMSUB) | (op == OP_FNMADD);
    decoded.negate_addend = (op == OP_FSUB) | (op == OP_FMSUB) | (op == OP_FNMADD);
    return decoded;
  endfunction

  // LATENCIES
  localparam int FMA_LATENCY   = 8;
  localparam int DIV64_ITER    = 31;    // result cycle after the start cycle
  localparam int DIV32_ITER    = 17;

endpackage
