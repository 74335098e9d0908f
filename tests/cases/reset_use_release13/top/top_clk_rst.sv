// Clock roots, cfg_clk divider, the top's clock gates and reset synchronizers

module top_clk_rst (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic [7:0]  pd_state,
  input  logic [3:0]  sched_idle,
  input  logic [3:0]  sched_wake,
  input  logic [15:0] track_idle,
  input  logic [15:0] track_wake,
  input  logic        regs_enable,
  input  logic        copy_enable,
  input  logic [15:0] act_vld,
  input  logic [15:0] rsv_req_vld,
  output logic        core_clk_root,
  output logic        cfg_clk,
  output logic        cfg_clk_out,
  output logic [3:0]  bus_clk,
  output logic [3:0]  port_clk,
  output logic        regs_clk,
  output logic        copy_clk,
  output logic        core_rst,
  output logic [7:0]  core_rst_sync,
  output logic        cfg_rst
);

  // Core clock root
  cseq_clk_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // Core reset: synchronized once, then one register per partition port and a second level
  // for the top, so the top and every partition leave reset on the same edge
  logic core_rst_released;

  cseq_rst_sync u_core_rst (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst_released)
  );

  always_ff @(posedge core_clk_root) begin
    core_rst_sync <= {8{core_rst_released}};
    core_rst <= core_rst_sync[0];
  end

  // cfg_clk, stopped while the core is in reset
  logic cfg_clk_divided;

  cseq_clk_div2 u_cfg_div (
    .clk_in  (core_clk_root),
    .rst     (core_rst),
    .clk_out (cfg_clk_divided)
  );

  cseq_clk_mux u_cfg_mux (
    .clk_func  (cfg_clk_divided),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  // Forwarded copy for the management controller, named in the constraints as u_cfg_fwd/Y
  BUFx4_ASAP7_75t_R u_cfg_fwd (
    .A (cfg_clk_divided),
    .Y (cfg_clk_out)
  );

  cseq_rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out   (cfg_rst)
  );

  // Return-bus gates. A bus runs while either channel of its pair is up or any of its units
  // is busy. The idle flags are registered, so a request or activate that arrives in a port
  // register opens the gate in its own cycle through the wake flags.
  logic [3:0] bus_on;
  logic [3:0] bus_enable;

  always_ff @(posedge core_clk_root) begin
    for (int bus = 0; bus < 4; bus++) begin
      if (core_rst) begin
        bus_on[bus] <= 1'b1;
      end else begin
        bus_on[bus] <= ~(pd_state[2*bus] & pd_state[2*bus+1] & sched_idle[bus] & (&track_idle[4*bus +: 4]));
      end
    end
  end

  always_comb begin
    for (int bus = 0; bus < 4; bus++) begin
      bus_enable[bus] = bus_on[bus] | sched_wake[bus] | (|track_wake[4*bus +: 4]);
    end
  end

  cseq_clk_gate u_gate_bus0 (
    .clk_in      (core_clk_root),
    .enable      (bus_enable[0]),
    .test_enable (scan_en),
    .clk_out     (bus_clk[0])
  );

  cseq_clk_gate u_gate_bus1 (
    .clk_in      (core_clk_root),
    .enable      (bus_enable[1]),
    .test_enable (scan_en),
    .clk_out     (bus_clk[1])
  );

  cseq_clk_gate u_gate_bus2 (
    .clk_in      (core_clk_root),
    .enable      (bus_enable[2]),
    .test_enable (scan_en),
    .clk_out     (bus_clk[2])
  );

  cseq_clk_gate u_gate_bus3 (
    .clk_in      (core_clk_root),
    .enable      (bus_enable[3]),
    .test_enable (scan_en),
    .clk_out     (bus_clk[3])
  );

  // Port registers of each bus. They stop only while both channels of the pair are in power-down
  // and no activate or request is at a port or in a port register. Nothing then reads them before
  // the next valid one, which opens the gate in its own cycle; only the scheduler's in_spaced may
  // hold a stale sum until then.
  logic [3:0] port_enable;

  always_comb begin
    for (int bus = 0; bus < 4; bus++) begin
      port_enable[bus] = core_rst | ~(pd_state[2*bus] & pd_state[2*bus+1]) | sched_wake[bus]
                       | (|track_wake[4*bus +: 4]) | (|act_vld[4*bus +: 4]) | (|rsv_req_vld[4*bus +: 4]);
    end
  end

  cseq_clk_gate u_gate_port0 (
    .clk_in      (core_clk_root),
    .enable      (port_enable[0]),
    .test_enable (scan_en),
    .clk_out     (port_clk[0])
  );

  cseq_clk_gate u_gate_port1 (
    .clk_in      (core_clk_root),
    .enable      (port_enable[1]),
    .test_enable (scan_en),
    .clk_out     (port_clk[1])
  );

  cseq_clk_gate u_gate_port2 (
    .clk_in      (core_clk_root),
    .enable      (port_enable[2]),
    .test_enable (scan_en),
    .clk_out     (port_clk[2])
  );

  cseq_clk_gate u_gate_port3 (
    .clk_in      (core_clk_root),
    .enable      (port_enable[3]),
    .test_enable (scan_en),
    .clk_out     (port_clk[3])
  );

  // Register file and configuration copies
  cseq_clk_gate u_gate_regs (
    .clk_in      (core_clk_root),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .clk_out     (regs_clk)
  );

  cseq_clk_gate u_gate_copy (
    .clk_in      (core_clk_root),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .clk_out     (copy_clk)
  );

endmodule
