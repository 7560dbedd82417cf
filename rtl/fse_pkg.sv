// Shared sizes, codes and field positions of the fault simulation tile.
package fse_pkg;

  // SIZING
  localparam int MERGE_WIDTH = 8;                  // entries a cycle for each lane
  localparam int MW_BITS = $clog2(MERGE_WIDTH);
  localparam int LANES = 4;
  localparam int FANINS = 4;
  localparam int SITES = 8;

  localparam int GATE_BITS = 11;
  localparam int FAULT_BITS = 16;
  localparam int LANE_FAULT_BITS = 14;             // fault number within a lane, fault bits 15:2
  localparam int HEAP_ADDR_BITS = 8;               // bit 7 is the simulated-cycle parity
  localparam int HEAP_HALF_WORDS = 128;
  localparam int COUNT_BITS = 11;                  // list length, 0 to 1024
  localparam int LOC_BITS = HEAP_ADDR_BITS + MW_BITS + COUNT_BITS;

  // VALUES
  localparam logic [1:0] V0 = 2'd0;
  localparam logic [1:0] V1 = 2'd1;
  localparam logic [1:0] VX = 2'd2;
  localparam logic [1:0] VEMPTY = 2'd3;            // empty heap slot, never a machine value

  // EVENT WORD
  localparam logic [1:0] EV_GATE = 2'd0;
  localparam logic [1:0] EV_CFG_WRITE = 2'd1;
  localparam logic [1:0] EV_CFG_READ = 2'd2;
  localparam logic [1:0] EV_CYCLE = 2'd3;

  localparam int EV_KIND_LSB = 0;
  localparam int EV_GATE_LSB = 2;
  localparam int EV_FANIN_LSB = 13;                // four fanins of 11 bits, fanin 0 lowest
  localparam int EV_TRUTH_LSB = 57;
  localparam int EV_USED_LSB = 73;
  localparam int EV_SITE_COUNT_LSB = 77;
  localparam int EV_SITES_LSB = 81;                // eight sites of 20 bits, site 0 lowest
  localparam int SITE_BITS = 20;                   // fault 15:0, pin 18:16, stuck value 19

  localparam int EV_CFG_ADDR_LSB = 2;              // configuration address, 8 bits
  localparam int EV_CFG_DATA_LSB = 18;             // configuration data, 64 bits

  localparam logic [2:0] PIN_OUTPUT = 3'd0;        // 1 to 4 are inputs 0 to 3

  // CONFIGURATION REGISTERS
  localparam logic [7:0] REG_OBSERVE = 8'h00;      // 0x00 to 0x1f, 64 gates each
  localparam logic [7:0] REG_CONTROL = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h21;
  localparam logic [7:0] REG_SIM_CYCLE = 8'h22;
  localparam logic [7:0] REG_ID = 8'h23;

  localparam int ST_STALE = 0;
  localparam int ST_OVERFLOW = 1;
  localparam int ST_SITE_ERROR = 2;
  localparam int ST_DUP_SITE = 3;

  // RESULT WORD
  localparam logic [1:0] RES_GATES = 2'd0;
  localparam logic [1:0] RES_DETECT = 2'd1;
  localparam logic [1:0] RES_CFG = 2'd2;

  localparam int GATE_RESULT_BITS = 80;
  localparam int RES_GATE_LSB = 4;                 // three gate results of 80 bits
  localparam int DET_PER_WORD = 14;
  localparam int RES_DET_GATE_LSB = 8;
  localparam int RES_DET_FAULT_LSB = 19;

  // COMMANDS TO THE LANES
  localparam logic [1:0] CMD_GATE = 2'd0;
  localparam logic [1:0] CMD_CYCLE = 2'd1;
  localparam logic [1:0] CMD_CLEAR = 2'd2;

  // LINK SLACK
  localparam int LINK_SLACK = 6;                   // beats a receiver takes after its ready falls

endpackage
