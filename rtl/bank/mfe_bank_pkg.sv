// ============================================================================
// mfe_bank_pkg.sv
// Code columns and pipeline records of the bank
// ============================================================================

package mfe_bank_pkg;

  // Header queue depth, set from the trial synthesis
  localparam int HEADER_DEPTH = 48;

  // Hsiao columns, weight three in increasing order
  localparam logic [7:0] DATA_COLUMN [32] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62
  };

  // Channel address bits 2 to 13
  localparam logic [7:0] ADDRESS_COLUMN [12] = '{
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86,
    8'h89, 8'h8A, 8'h8C, 8'h91, 8'h92, 8'h94
  };

  // Event kinds and return status
  localparam logic [1:0] KIND_NONE          = 2'b00;
  localparam logic [1:0] KIND_CORRECTED     = 2'b01;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'b10;
  localparam logic [1:0] KIND_ADDRESS       = 2'b11;

  localparam logic [1:0] STATUS_OKAY          = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED     = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

  // Header queue entry, one for each piece
  typedef struct packed {
    logic        write;
    logic [10:0] address;
    logic [1:0]  beats;
    logic [3:0]  rob;
    logic [31:0] strobe;
  } header_t;

  // One macro slot as it moves through issue, macro and capture stages
  typedef struct packed {
    logic        valid;
    logic        read;
    logic        rmw;
    logic        rmw_write;
    logic        full_write;
    logic [10:0] address;
    logic [1:0]  granule_write;
    logic [1:0]  partial;
    logic [1:0]  used;
    logic [7:0]  strobe;
    logic [1:0]  forward;
    logic [1:0]  kill;
    logic [7:0]  buffer_address;
    logic        returns;
    logic        piece_write;
    logic        first;
    logic [3:0]  rob;
  } access_t;

endpackage
