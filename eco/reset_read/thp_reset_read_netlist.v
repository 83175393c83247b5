// ----------------------------------------------------------------------------
// thp_reset_read_netlist.v
// Reset read logic as the frozen netlist connects it
// ----------------------------------------------------------------------------

// The frozen netlist's flip-flops give only QN, so every register input
// below is the inverted register value. The frozen D data of each read data
// register already selects the core's read data when reading and holds the
// register otherwise, so the reset value is put in front of it.
module thp_reset_read_netlist #(
  parameter TAPS = 4
) (
  input  [15:0] addr_n,
  input         write_n,
  input         reset,
  input         request_seen_n,
  input         ack_n,
  input         reading_n,
  input  [31:0] data,
  output [31:0] data_new
);

  localparam [31:0] ID_VALUE   = 32'h5448_0101;
  localparam [10:0] DELAY_MIN  = 11'd448;
  localparam [11:0] PAGE_DELAY = 12'h003;

  wire [15:0] addr = ~addr_n;

  // Reset values
  wire id_read    = write_n & (addr == 16'h0000);
  wire delay_read = write_n & (addr[15:4] == PAGE_DELAY) & (addr[3:0] < TAPS);

  wire [31:0] reset_value = ({32{id_read}} & ID_VALUE) | ({32{delay_read}} & {21'd0, DELAY_MIN});

  // Select
  wire follow = reset & reading_n & (request_seen_n | ack_n);

  assign data_new = follow ? reset_value : data;

endmodule
