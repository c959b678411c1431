// Lockstep of release 1.1 and the grade

// The testbench instantiates ogu_top, so this wrapper takes that name. Release
// 1.1 drives the testbench, and the grade sees exactly the same inputs.
module ogu_top
  import ogu_pkg::*;
#(
  parameter int NUM_WALKERS = 8,
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [71:0]            ray_data,

  output logic                   chg_valid,
  input  logic                   chg_ready,
  output logic [31:0]            chg_data,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PORTS = 6;
  localparam int PORT_BITS = 64;
  localparam string PORT_NAMES [PORTS] = '{"ray_ready", "chg_valid", "chg_data", "ring_out_valid", "ring_out_data",
                                           "scan_out"};

  // Grade outputs
  logic                   grade_ray_ready;
  logic                   grade_chg_valid;
  logic [31:0]            grade_chg_data;
  logic                   grade_ring_out_valid;
  logic [15:0]            grade_ring_out_data;
  logic [SCAN_CHAINS-1:0] grade_scan_out;

  release_ogu_top #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_release (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .chg_valid(chg_valid),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  grade_ogu_top #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_grade (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(grade_ray_ready),
    .ray_data(ray_data),
    .chg_valid(grade_chg_valid),
    .chg_ready(chg_ready),
    .chg_data(grade_chg_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(grade_ring_out_valid),
    .ring_out_data(grade_ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(grade_scan_out)
  );

  // Gather both sides' ports
  logic [PORTS-1:0][PORT_BITS-1:0] release_ports;
  logic [PORTS-1:0][PORT_BITS-1:0] grade_ports;

  assign release_ports[0] = PORT_BITS'(ray_ready);
  assign release_ports[1] = PORT_BITS'(chg_valid);
  assign release_ports[2] = PORT_BITS'(chg_data);
  assign release_ports[3] = PORT_BITS'(ring_out_valid);
  assign release_ports[4] = PORT_BITS'(ring_out_data);
  assign release_ports[5] = PORT_BITS'(scan_out);
  assign grade_ports[0] = PORT_BITS'(grade_ray_ready);
  assign grade_ports[1] = PORT_BITS'(grade_chg_valid);
  assign grade_ports[2] = PORT_BITS'(grade_chg_data);
  assign grade_ports[3] = PORT_BITS'(grade_ring_out_valid);
  assign grade_ports[4] = PORT_BITS'(grade_ring_out_data);
  assign grade_ports[5] = PORT_BITS'(grade_scan_out);

  // Refuse a scan port wider than the compare
  initial begin
    if (SCAN_CHAINS > PORT_BITS)
      $fatal(1, "lockstep: FAIL scan_out has %0d bits, the compare takes %0d", SCAN_CHAINS, PORT_BITS);
  end

  // Compare every port at both clocks' rising edges
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  longint clk_compares [PORTS];
  longint ring_compares [PORTS];
  longint changes [PORTS];
  logic [PORTS-1:0][PORT_BITS-1:0] previous;
  int mismatches = 0;

  function automatic void compare(string clock_name);
    for (int port = 0; port < PORTS; port++) begin
      if (clock_name == "clk")
        clk_compares[port]++;
      else
        ring_compares[port]++;
      if (release_ports[port] !== previous[port])
        changes[port]++;
      previous[port] = release_ports[port];
      if (release_ports[port] !== grade_ports[port]) begin
        mismatches++;
        $display("lockstep: FAIL port %s at clk cycle %0d, ring_clk cycle %0d (%0.3f ns, %s edge): %s",
                 PORT_NAMES[port], clk_cycle, ring_cycle, $realtime, clock_name,
                 $sformatf("release 1.1 0x%0h, grade 0x%0h", release_ports[port], grade_ports[port]));
      end
    end
  endfunction

  // Stop at the first edge with a mismatch
  always @(posedge clk) begin
    compare("clk");
    clk_cycle++;
    if (mismatches != 0)
      $finish;
  end

  always @(posedge ring_clk) begin
    compare("ring_clk");
    ring_cycle++;
    if (mismatches != 0)
      $finish;
  end

  // Report what was compared
  final begin
    for (int port = 0; port < PORTS; port++)
      $display("lockstep: port %s compared at %0d clk and %0d ring_clk edges, %0d changes", PORT_NAMES[port],
               clk_compares[port], ring_compares[port], changes[port]);
    if (mismatches == 0)
      $display("lockstep: PASS %0d clk and %0d ring_clk cycles without a mismatch", clk_cycle, ring_cycle);
    else
      $display("lockstep: FAIL %0d mismatches, stopped at clk cycle %0d", mismatches, clk_cycle);
  end

endmodule
