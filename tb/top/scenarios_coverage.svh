// Register map scenario

localparam logic [15:0] COVERAGE_RX_DELAY = 16'h0193;

// What a read must return once the power-on checks are done and every link is locked,
// by the register map. A zero mask leaves the value unchecked: counters that move with
// the traffic, and write-only registers, whose reads the map leaves open except for
// MDIO_COMMAND.
function automatic void map_expected(input logic [15:0] address, output logic [31:0] value,
                                     output logic [31:0] mask);
  value = 32'd0;
  mask = 32'hFFFF_FFFF;
  if (address >= LINK_BASE && address < LINK_BASE + 16'd64) begin
    if (address[2:0] == 3'(LINK_STATUS)) begin
      value = 32'h3F;
      mask = 32'h3F;
    end else
      mask = 32'd0;
  end else if (address >= 16'h0110 && address < 16'h0150) begin
    // CHECK_GOOD, CHECK_SEQUENCE_GAPS and CHECK_LAST_SEQUENCE move, the fault counts stay 0
    if (address[2:0] == 3'd0 || address[2:0] == 3'd3 || address[2:0] == 3'd7) mask = 32'd0;
  end else
    case (address)
      ID: value = ID_VALUE;
      VERSION: value = VERSION_VALUE;
      STATUS: begin
        value = 32'h0003_FF1E;
        mask = 32'h0003_FF1F;
      end
      PACKET_FRAMES: value = 320;
      FLUSH_TIME: value = 200;
      GROUP_LOCK_WAIT: value = 256;
      MAC_DST_HI, MAC_SRC_HI: value = 32'h0002;
      MAC_DST_LO: value = 32'h0000_0001;
      MAC_SRC_LO: value = 32'h0000_0002;
      IP_SRC: value = 32'hC0A8_0A02;
      IP_DST: value = 32'hC0A8_0A01;
      UDP_PORTS: value = 32'hC000_0FA0;
      IP_TTL_DSCP: value = 32'h0000_0040;
      FORWARD_SAMPLE: value = 1;
      PORT_MAC_HI: value = 32'h0002;
      PORT_MAC_LO: value = 32'h0000_0010;
      PORT_IP: value = 32'hC0A8_0A10;
      PORT_UDP: value = 32'h0000_4B51;
      // RX_DELAY: target and taps both at the 64 of the cfg reset, not moving
      COVERAGE_RX_DELAY: value = 32'h0000_4040;
      ARP_REPLIES: value = host.arp_answered;
      // No core reset and no spi reset here, so every whole SPI write answered 0xA5 was made
      SPI_WRITES: value = spi.writes_taken;
      SPI_WRITES_DROPPED: value = spi.writes_refused;
      TRACE_STATUS: begin
        value = TRACE_IDLE;
        mask = 32'h3;
      end
      TRACE_LEVEL: value = 31;
      TRACE_SIZE: value = 32'h0080_0000;
      TRACE_POST: value = 32'h1000;
      CONTROL, ECC_INJECT, TRACE_CONTROL, UPLINK_PACKETS, CHECKER_PACKETS, RX_FRAMES, REQUESTS,
      TX_FRAMES, BX_COUNT:
        mask = 32'd0;
      default: ;
    endcase
endfunction

// Values this scenario wrote and the bits the map defines, in place of those above
logic [31:0] map_written[logic [15:0]];
logic [31:0] map_written_mask[logic [15:0]];

function automatic void map_check(input logic [15:0] address, input logic [31:0] data,
                                  input string master);
  logic [31:0] value, mask;
  map_expected(address, value, mask);
  if (map_written.exists(address)) begin
    value = map_written[address];
    mask = map_written_mask[address];
  end
  check((data & mask) == (value & mask),
        $sformatf("%s read of %04h gave %08h, the map gives %08h under mask %08h", master,
                  address, data, value, mask));
endfunction

// Every address from 0x0000 to 0x01FF in four requests of 128 reads, and a few beyond
localparam logic [15:0] MAP_OUTSIDE[6] = '{16'h0200, 16'h02A5, 16'h1000, 16'h7FFF, 16'h8000,
                                          16'hFFFF};

task automatic map_sweep(input string name);
  for (int block = 0; block < 5; block++) begin
    logic [15:0] addresses[$];
    bit answered;
    addresses = {};
    if (block < 4)
      for (int k = 0; k < 128; k++) addresses.push_back(16'(128 * block + k));
    else
      foreach (MAP_OUTSIDE[k]) addresses.push_back(MAP_OUTSIDE[k]);
    foreach (addresses[k]) host.add(OP_READ, addresses[k]);
    host.run($sformatf("%s %0d", name, block), answered);
    for (int k = 0; answered && k < host.answer_count(); k++) begin
      check(host.answer_code(k) == 8'h81, $sformatf("%s: read of %04h answered with op code %02h",
                                                     name, addresses[k], host.answer_code(k)));
      map_check(addresses[k], host.answer_data(k), "host");
    end
  end
endtask

// Unused addresses at the edges of every window, read over SPI
localparam logic [15:0] MAP_UNUSED[20] = '{16'h0007, 16'h001C, 16'h001F, 16'h0060, 16'h00FF,
    16'h0102, 16'h010F, 16'h0158, 16'h015F, 16'h0165, 16'h017F, 16'h018B, 16'h018F, 16'h0194,
    16'h019F, 16'h01AF, 16'h01BF, 16'h01C0, 16'h01FF, 16'hFFFF};

// Settings written by one master and read back by the other. The forward settings are
// written over SPI, because the scoreboard follows SPI writes, and with an empty link
// mask. The trace settings are taken only at arm, and the store stays idle.
typedef struct packed {
  logic [15:0] address;
  bit by_host;
  logic [31:0] value;
  logic [31:0] expected;
  logic [31:0] mask;
} map_write_t;

localparam map_write_t MAP_WRITES[14] = '{
  '{GROUP_LOCK_WAIT, 1, 32'h0000_0123, 32'h0000_0123, 32'hFFFF_FFFF},
  '{FORWARD_SAMPLE, 0, 32'hFFFF_0005, 32'h0000_0005, 32'h0000_FFFF},
  '{FORWARD_SELECT, 0, 32'h0000_0300, 32'h0000_0300, 32'h0000_03FF},
  '{TRACE_MASK, 1, 32'h0000_1234, 32'h0000_1234, 32'h0000_FFFF},
  '{TRACE_TRIGGER, 1, 32'h0000_001F, 32'h0000_001F, 32'h0000_001F},
  '{TRACE_BX, 0, 32'h8000_0001, 32'h8000_0001, 32'hFFFF_FFFF},
  '{TRACE_LEVEL, 1, 32'h0000_0007, 32'h0000_0007, 32'h0000_001F},
  '{TRACE_POST, 1, 32'h0000_0123, 32'h0000_0123, 32'h007F_FFFF},
  '{TRACE_READ, 1, 32'h00AB_CDEF, 32'h00AB_CDEF, 32'h00FF_FFFF},
  // Bits 9:0 of TRACE_BASE and TRACE_SIZE read as zero, and TRACE_SIZE is limited
  '{TRACE_BASE, 1, 32'hFFFF_FFFF, 32'h007F_FC00, 32'h007F_FFFF},
  '{TRACE_SIZE, 1, 32'h0000_0000, 32'h0000_0400, 32'h00FF_FFFF},
  '{TRACE_SIZE, 0, 32'h0001_2345, 32'h0001_2000, 32'h00FF_FFFF},
  '{TRACE_SIZE, 1, 32'h00FF_FC00, 32'h0080_0000, 32'h00FF_FFFF},
  '{TRACE_SIZE, 0, 32'hFFFF_FFFF, 32'h0080_0000, 32'h00FF_FFFF}
};

task automatic map_write(input bit by_host, input logic [15:0] address, input logic [31:0] value);
  if (by_host) host_write_ok(address, value);
  else spi.write_ok(address, value);
endtask

// The other master reads what one master wrote
task automatic map_read_expect(input bit by_host, input logic [15:0] address,
                               input logic [31:0] expected, input logic [31:0] mask);
  if (by_host) spi.read_expect(address, expected, mask);
  else host.read_expect(address, expected, mask);
endtask

// The gigabit port moved to a new MAC, IPv4 address and UDP port. The settings are written
// over SPI, and the host model follows each write.
task automatic map_port_address(input logic [47:0] mac, input logic [31:0] ip,
                                input logic [15:0] udp, input string name);
  logic [15:0] addresses[4] = '{PORT_MAC_HI, PORT_MAC_LO, PORT_IP, PORT_UDP};
  logic [31:0] values[4] = '{{16'd0, mac[47:32]}, mac[31:0], ip, {16'd0, udp}};
  foreach (addresses[k]) begin
    spi.write_ok(addresses[k], values[k]);
    host.model_write(addresses[k], values[k]);
  end
  event_line($sformatf("port_address %012h %08h %04h", mac, ip, udp));
  foreach (addresses[k]) spi.read_expect(addresses[k], values[k]);
  host.arp(name);
  foreach (addresses[k]) host.read_expect(addresses[k], values[k]);
endtask

task automatic scenario_register_map();
  logic [31:0] data;

  // A header field changes before the first packet, since the bridge checks every
  // header against the settings of the moment
  spi.write_ok(IP_DST, 32'hC0A8_0A63);
  host.read_expect(IP_DST, 32'hC0A8_0A63);
  map_written[IP_DST] = 32'hC0A8_0A63;
  map_written_mask[IP_DST] = 32'hFFFF_FFFF;

  wait_locked(8'hFF, 600.0, "power-up");
  map_sweep("register map at reset values");

  foreach (MAP_UNUSED[k]) begin
    spi.read_ok(MAP_UNUSED[k], data);
    map_check(MAP_UNUSED[k], data, "SPI");
  end
  spi.read_expect(MDIO_COMMAND, 0);

  // The SPI write counters over SPI, around one more write
  spi.read_ok(SPI_WRITES, data);
  map_check(SPI_WRITES, data, "SPI");
  spi.read_ok(SPI_WRITES_DROPPED, data);
  map_check(SPI_WRITES_DROPPED, data, "SPI");
  spi.write_ok(GROUP_LOCK_WAIT, 256);
  spi.read_ok(SPI_WRITES, data);
  map_check(SPI_WRITES, data, "SPI");
  host_write_ok(SPI_WRITES, 32'h0);
  host_write_ok(SPI_WRITES_DROPPED, 32'h0);
  spi.read_ok(SPI_WRITES, data);
  map_check(SPI_WRITES, data, "SPI");
  spi.read_ok(SPI_WRITES_DROPPED, data);
  map_check(SPI_WRITES_DROPPED, data, "SPI");

  foreach (MAP_WRITES[k]) begin
    map_write(MAP_WRITES[k].by_host, MAP_WRITES[k].address, MAP_WRITES[k].value);
    map_read_expect(MAP_WRITES[k].by_host, MAP_WRITES[k].address, MAP_WRITES[k].expected,
                    MAP_WRITES[k].mask);
    map_written[MAP_WRITES[k].address] = MAP_WRITES[k].expected;
    map_written_mask[MAP_WRITES[k].address] = MAP_WRITES[k].mask;
  end
  map_sweep("register map after the writes");

  map_port_address(48'h0200_0ABC_DE42, 32'hC0A8_0A42, 16'h5A5A, "new port address");
  map_port_address(48'h0002_0000_0010, 32'hC0A8_0A10, 16'h4B51, "port address restored");

  // Reset values back, and every address read again
  foreach (MAP_WRITES[k]) begin
    logic [31:0] value, mask;
    map_expected(MAP_WRITES[k].address, value, mask);
    map_write(MAP_WRITES[k].by_host, MAP_WRITES[k].address, value);
    map_written.delete(MAP_WRITES[k].address);
  end
  map_sweep("register map restored");

  // Freeze now: the store stops taking records without a trigger
  wait_sdram_ready(100.0, "power-up");
  trace_arm(ALL_RECORDS, 4'b0000, 4096);
  wait_us(10.0);
  spi.write_ok(TRACE_CONTROL, 32'h4);
  event_line("trace_freeze_now");
  wait_us(5.0);
  spi.read_expect(TRACE_STATUS, TRACE_FROZEN, 32'h3);
  map_frozen_store();
endtask

task automatic map_frozen_store();
  logic [31:0] stored, write_address, later;
  spi.read_ok(TRACE_STORED, stored);
  spi.read_ok(TRACE_WRITE, write_address);
  check(stored > 0 && stored == write_address,
        $sformatf("TRACE_STORED %0d and TRACE_WRITE %0d after a freeze from base 0", stored,
                  write_address));
  wait_us(10.0);
  spi.read_ok(TRACE_STORED, later);
  check(later == stored, $sformatf("TRACE_STORED went from %0d to %0d while frozen", stored,
                                   later));
endtask

task automatic run_coverage_scenario(input string name, output bit known);
  known = 1;
  case (name)
    "register_map": scenario_register_map();
    default: known = 0;
  endcase
endtask
