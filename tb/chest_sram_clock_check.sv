module chest_sram_clock_check;

  // The synchronized reset is ORed into every clock gate enable and releases
  // on the second clk edge after rst_n rises, and an SRAM gate takes its
  // enable from a register, which holds it one edge more. Edges up to the
  // third after the release are therefore excused like those in reset.
  localparam int RELEASE_EDGES = 3;

  string macro_name [$];
  longint edges [$];
  longint accesses [$];
  longint writes [$];
  longint idle_edges [$];
  longint missed [$];
  longint reset_edges [$];

  longint clk_edges = 0;
  realtime last_clk_time = -1.0;
  longint release_edge = 0;

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // instance below dut
  function automatic string instance_name(string path);
    int first;
    first = find_text(path, "dut.");
    first = first < 0 ? 0 : first + 4;
    return path.substr(first, find_text(path, ".u_clock_probe") - 1);
  endfunction

  function automatic int register_macro(string path);
    macro_name.push_back(instance_name(path));
    edges.push_back(0);
    accesses.push_back(0);
    writes.push_back(0);
    idle_edges.push_back(0);
    missed.push_back(0);
    reset_edges.push_back(0);
    return macro_name.size() - 1;
  endfunction

  // clk edges counted at the ports
  // A macro edge falls in the same time step as its clk edge, in either
  // order with this block, so an edge at the present time is counted once.
  always @(posedge chest_tb.clk) begin
    clk_edges++;
    last_clk_time = $realtime;
  end

  function automatic longint clk_edge_now();
    return clk_edges + (last_clk_time != $realtime ? 1 : 0);
  endfunction

  always @(posedge chest_tb.rst_n) begin
    release_edge = clk_edges;
  end

  initial begin
    wait (chest_tb.reg_settled === 1'b1);
    if (macro_name.size() == 0) chest_tb.fail("sram clocks: no SRAM macro to watch");
    $display("sram clocks: %0d macros watched", macro_name.size());
  end

  function automatic bit in_reset();
    return chest_tb.rst_n !== 1'b1 || clk_edge_now() - release_edge <= RELEASE_EDGES;
  endfunction

  function automatic void macro_edge(int index, logic chip_enable, logic write_enable);
    if (chest_tb.clk_settled !== 1'b1) return;
    edges[index]++;
    if (chip_enable === 1'b1) begin
      accesses[index]++;
      if (write_enable === 1'b1) writes[index]++;
      return;
    end
    if (in_reset()) begin
      reset_edges[index]++;
      return;
    end
    idle_edges[index]++;
    if (idle_edges[index] == 1) begin
      chest_tb.fail($sformatf("SRAM macro %s clocked without an access: ce_in %b at a clk edge %0d edges after rst_n rose",
                              macro_name[index], chip_enable, clk_edge_now() - release_edge));
    end
  endfunction

  // A chip enable that stays high while the macro's clock is stopped is an
  // access that never happens, or a chip enable that is not cleared.
  function automatic void access_missed(int index);
    missed[index]++;
    if (missed[index] == 1) begin
      chest_tb.fail($sformatf("SRAM macro %s not clocked with ce_in 1 at a clk edge %0d edges after rst_n rose",
                              macro_name[index], clk_edges - release_edge));
    end
  endfunction

  final begin
    foreach (macro_name[i]) begin
      $display("sram clocks: %s edges %0d accesses %0d writes %0d idle %0d missed %0d reset %0d",
               macro_name[i], edges[i], accesses[i], writes[i], idle_edges[i], missed[i], reset_edges[i]);
    end
  end

endmodule

module chest_sram_clock_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index = -1;
  realtime edge_time = -1.0;
  realtime clk_time = -1.0;
  logic enable_at_clk;
  bit judged_at_clk;

  initial index = chest_tb.u_sram_clock_check.register_macro($sformatf("%m"));

  always @(posedge clk) begin
    edge_time = $realtime;
    if (index >= 0) chest_tb.u_sram_clock_check.macro_edge(index, ce_in, we_in);
  end

  // judged half a cycle later, once the macro's edge has surely come or not
  always @(posedge chest_tb.clk) begin
    clk_time = $realtime;
    enable_at_clk = ce_in;
    judged_at_clk = chest_tb.clk_settled === 1'b1 && !chest_tb.u_sram_clock_check.in_reset();
  end

  always @(negedge chest_tb.clk) begin
    if (index >= 0 && judged_at_clk && enable_at_clk === 1'b1 && edge_time != clk_time) begin
      chest_tb.u_sram_clock_check.access_missed(index);
    end
  end

endmodule

bind chest_tb chest_sram_clock_check u_sram_clock_check ();
bind fakeram_256x128 chest_sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 chest_sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 chest_sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
