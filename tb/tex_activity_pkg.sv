package tex_activity_pkg;

  localparam int GATES_MAX = 256;
  localparam int MISMATCHES_SHOWN = 3;

  // Every tex_clock_gate instance registers here through its bound probe, so a gate without a
  // rule is found without a list of gates in the testbench.
  int    gates = 0;
  string gate_name [GATES_MAX];
  int    gate_rules [GATES_MAX];

  // STATISTICS BY GATE
  bit     checking = 1'b0;                 // compare every gate with its rule
  bit     window = 1'b0;                   // cycles of the workload
  longint window_cycles [GATES_MAX];
  longint window_opens [GATES_MAX];
  longint rule_opens [GATES_MAX];          // rule asks to open, outside reset
  longint rule_closes [GATES_MAX];         // rule asks to close, outside reset
  longint checked_cycles [GATES_MAX];
  longint mismatches [GATES_MAX];
  longint cycle = 0;

  function automatic int register_gate(input string path);
    string name;
    int    first;
    int    last;

    // Keep the path below the design instance and drop the probe's own name.
    first = 0;
    last = path.len() - 1;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    for (int i = path.len() - 1; i > first; i--) begin
      if (path.substr(i, i) == ".") begin
        last = i - 1;
        break;
      end
    end
    name = path.substr(first, last);

    if (gates >= GATES_MAX) begin
      $display("ACTIVITY FAIL more than %0d clock gates", GATES_MAX);
      $finish;
    end
    gate_name[gates] = name;
    gate_rules[gates] = 0;
    gates++;
    return gates - 1;
  endfunction

  function automatic void claim(input int gate);
    if (gate < 0 || gate >= gates) begin
      $display("ACTIVITY FAIL a rule names gate %0d, which never registered", gate);
      $finish;
    end
    gate_rules[gate]++;
  endfunction

  function automatic void judge(input int gate, input bit opened, input bit load, input bit reset);
    bit expected;

    expected = load | reset;
    checked_cycles[gate]++;
    if (opened != expected) begin
      mismatches[gate]++;
      if (mismatches[gate] <= MISMATCHES_SHOWN) begin
        $display("MISMATCH gate %s cycle %0d: %s, rule %s", gate_name[gate], cycle, opened ? "opened" : "closed",
                 reset ? "open (reset)" : (load ? "open" : "closed"));
      end
    end
    if (window) begin
      window_cycles[gate]++;
      window_opens[gate] += longint'(opened);
      if (!reset) begin
        rule_opens[gate] += longint'(load);
        rule_closes[gate] += longint'(!load);
      end
    end
  endfunction

endpackage
