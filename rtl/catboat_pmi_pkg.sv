// ============================================================================
// catboat_pmi_pkg.sv   Shared sizes, types and latencies
// ============================================================================

package catboat_pmi_pkg;

  // ------------------------------------------------------------------------
  // Array size
  // ------------------------------------------------------------------------
  // CATBOAT_PMI_LANES selects 3, 4 or 5 lanes for the sizing builds
`ifndef CATBOAT_PMI_LANES
`define CATBOAT_PMI_LANES 3
`endif
  parameter int LANES = `CATBOAT_PMI_LANES;

  // ------------------------------------------------------------------------
  // Problem size
  // ------------------------------------------------------------------------
  parameter int POINTS     = 4;
  parameter int POLS       = 2;
  parameter int PORTS      = 8;
  parameter int SUBBANDS   = 16;
  parameter int ANTENNAS   = 4;
  parameter int BEAMS      = 8;
  parameter int TAPS       = 8;
  parameter int GROUPS     = 16;
  parameter int CANDIDATES = 64;
  parameter int SELECTIONS = 8;

  parameter int EB_COUNT = 8;
  parameter int CB_COUNT = 8;
  parameter int ES_COUNT = 2;

  // ------------------------------------------------------------------------
  // Data types
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } cplx_t;

  parameter int ACC_W = 40;
  parameter int TAG_W = 16;

  // One operation for a MAC lane, with shift 0, 14, 15, 16 or 17
  typedef struct packed {
    logic             valid;
    logic             first;
    logic             last;
    logic [4:0]       shift;
    cplx_t            a;
    cplx_t            b;
    logic [TAG_W-1:0] tag;
  } lane_op_t;

  // One result of a MAC lane
  typedef struct packed {
    logic                    valid;
    cplx_t                   sum;
    logic signed [ACC_W-1:0] wide_re;
    logic signed [ACC_W-1:0] wide_im;
    logic [TAG_W-1:0]        tag;
  } lane_res_t;

  // One access to a 256x64 or 256x32 macro
  typedef struct packed {
    logic        read;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } mem_cmd_t;

  // One configuration set, as taken from a configuration beat
  typedef struct packed {
    logic [7:0] report_id;
    logic [7:0] error_count;
    logic [2:0] m_code;
    logic [7:0] l_code;
    logic [3:0] point_mask;
  } cfg_t;

  // One pursuit selection
  typedef struct packed {
    logic [1:0] point;
    logic [2:0] beam;
    logic       pol;
  } sel_t;

  // ------------------------------------------------------------------------
  // Fixed latencies
  // ------------------------------------------------------------------------
  // lane_op_t at the lane input in cycle t gives lane_res_t in cycle
  // t + MAC_LATENCY for an op with last set
  parameter int MAC_LATENCY = 5;

  // mem_cmd_t at a bank input in cycle t gives read data at the bank output
  // in cycle t + MEM_READ_LATENCY
  parameter int MEM_READ_LATENCY = 3;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // Set once the reset pipe has held every unit in reset, so that the RTL's
  // assertions skip power-up values. Only assertions write and read it, and
  // synthesis ignores them.
  bit reset_seen = 1'b0;

endpackage
