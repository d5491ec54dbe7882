module chest_gate_check;

  // a unit clock gate may stay open this long after its unit's last work
  localparam int HOLD_CYCLES = 16;
  localparam int UNITS = 5;

  string unit_name [UNITS] = '{"ingest", "solve", "DMRS buffer and noise store", "dispatch, output and lanes",
                               "basis table"};
  string gate_name [$];
  int gate_unit [$];
  longint gate_edges [$];
  longint count = 0;
  longint busy_count [UNITS] = '{default: 0};
  longint idle_cycles [UNITS] = '{default: 0};
  bit presented [int];
  int oldest = 0;
  int last_total = 0;

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // instance below dut
  function automatic string instance_name(string path, string below);
    int first;
    first = find_text(path, "dut.");
    first = first < 0 ? 0 : first + 4;
    return path.substr(first, find_text(path, below) - 1);
  endfunction

  function automatic int unit_of_gate(string name);
    if (find_text(name, "u_gate_ingest") >= 0) return 0;
    if (find_text(name, "u_gate_solve") >= 0) return 1;
    if (find_text(name, "u_gate_dmrs") >= 0 || find_text(name, "u_gate_noise") >= 0) return 2;
    if (find_text(name, "u_gate_dispatch") >= 0 || find_text(name, "u_gate_output") >= 0
        || find_text(name, "u_gate_lane") >= 0) return 3;
    if (find_text(name, "u_gate_basis") >= 0) return 4;
    return -1;
  endfunction

  function automatic int register_gate(string path);
    string name;
    name = instance_name(path, ".u_edge_probe");
    gate_name.push_back(name);
    gate_unit.push_back(unit_of_gate(name));
    gate_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

  initial begin
    wait (chest_tb.reg_settled === 1'b1);
    if (gate_name.size() == 0) chest_tb.fail("gate check: no clock gate to watch");
    foreach (gate_name[i]) begin
      if (gate_unit[i] < 0) chest_tb.fail($sformatf("gate check: clock gate %s belongs to no known unit", gate_name[i]));
    end
    $display("gate check: %0d clock gates watched", gate_name.size());
  end

  // Unit activity as the ports show it, sampled between clk edges so that the
  // bench has finished the edge. A unit counts as busy from the first port
  // event that can start its work to the last one that can end it.
  always @(negedge chest_tb.clk) begin
    bit front;
    bit fit;
    bit back;
    bit basis;
    bit taken;
    bit busy [UNITS];
    count++;

    // a run of several tests numbers each test's slots from 0 again
    if (chest_tb.play_total < last_total) begin
      oldest = 0;
      presented.delete();
    end
    last_total = chest_tb.play_total;
    if (chest_tb.est_valid === 1'b1 && chest_tb.rst_n && chest_tb.estimate_queue.size() != 0) begin
      presented[chest_tb.estimate_queue[0]] = 1'b1;
    end
    front = 1'b0;
    fit = 1'b0;
    back = 1'b0;
    while (oldest < chest_tb.play_total && (chest_tb.play_finished[oldest] || chest_tb.play_aborted[oldest])) oldest++;
    for (int p = oldest; p < chest_tb.play_total; p++) begin
      if (chest_tb.play_accepted[p] && !chest_tb.play_finished[p] && !chest_tb.play_aborted[p]) begin
        taken = chest_tb.play_dmrs_taken[p] == chest_tb.slot_dmrs[chest_tb.play_slot[p]];
        if (!presented.exists(p)) front = 1'b1;
        if (!presented.exists(p) && taken) fit = 1'b1;
        if (taken) back = 1'b1;
      end
    end
    basis = (chest_tb.csr_req || chest_tb.csr_ack === 1'b1) && chest_tb.csr_addr[15:8] == 8'h10;
    busy = '{front, fit, front, back, back | basis};
    for (int unit = 0; unit < UNITS; unit++) begin
      if (busy[unit] || chest_tb.rst_n !== 1'b1 || !chest_tb.clk_settled) busy_count[unit] = count;
      else if (count - busy_count[unit] > HOLD_CYCLES) idle_cycles[unit]++;
    end
  end

  function automatic void gate_edge(int index);
    longint idle;
    int unit;
    gate_edges[index]++;
    unit = gate_unit[index];
    // rst_n opens every gate at once, sooner than the next sample
    if (unit < 0 || chest_tb.rst_n !== 1'b1) return;
    idle = count - busy_count[unit];
    if (idle > HOLD_CYCLES) begin
      chest_tb.fail($sformatf("clock gate %s open while its unit is idle: a clock edge %0d cycles after the %s last had work",
                              gate_name[index], idle, unit_name[unit]));
    end
  endfunction

  final begin
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("gate check: %s closed through %0d idle cycles", unit_name[unit], idle_cycles[unit]);
    end
    foreach (gate_name[i]) $display("gate check: %s gave %0d clock edges", gate_name[i], gate_edges[i]);
  end

endmodule

module chest_gate_probe (
  input logic gated_clk
);

  int index = -1;

  initial index = chest_tb.u_gate_check.register_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (index >= 0) chest_tb.u_gate_check.gate_edge(index);
  end

endmodule

bind chest_tb chest_gate_check u_gate_check ();
bind chest_clock_gate chest_gate_probe u_edge_probe (.gated_clk(gated_clk));
