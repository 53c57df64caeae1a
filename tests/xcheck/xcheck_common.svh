// Four-state check helpers

// One entry of a signal list: the signal must be 0 or 1 in every bit
`define XCHECK_KNOWN(signal) check_known(`"signal`", $isunknown(signal));

// The signal must be known while the condition is not 0. An unknown
// condition counts as true, so an unknown valid can't hide its payload.
`define XCHECK_KNOWN_WHILE(signal, condition) \
  if ((condition) !== 1'b0) check_known(`"signal`", $isunknown(signal));

longint cycle = 0;
bit checking = 1'b0;
longint samples = 0;
longint unknown_samples = 0;
int start_unknowns = 0;
int failed_checks = 0;
longint unknown_count [string];
longint first_unknown [string];
longint last_unknown [string];

// Before checking starts, only count the unknowns, which show that the run began from X
task automatic check_known(string name, bit unknown);
  if (!checking) begin
    start_unknowns += unknown;
    return;
  end
  samples++;
  if (!unknown)
    return;
  unknown_samples++;
  if (!unknown_count.exists(name)) begin
    unknown_count[name] = 0;
    first_unknown[name] = cycle;
  end
  unknown_count[name]++;
  last_unknown[name] = cycle;
  if (unknown_samples <= 10)
    $display("xcheck: cycle %0d: %s is unknown", cycle, name);
endtask

// Note a failed condition of the run itself, such as a lane that never ran
task automatic fail_run(string text);
  failed_checks++;
  $display("xcheck: cycle %0d: %s", cycle, text);
endtask

task automatic finish_check(string level);
  $display("xcheck: %s: %0d cycles, %0d samples, %0d unknown", level, cycle, samples, unknown_samples);
  foreach (unknown_count[name])
    $display("xcheck: %s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_count[name],
             first_unknown[name], last_unknown[name]);
  if (samples == 0)
    fail_run("no sample was checked");
  if (start_unknowns == 0)
    fail_run("no listed signal was unknown in cycle 1, so the run did not start from X");
  if (unknown_samples == 0 && failed_checks == 0)
    $display("XCHECK PASS");
  else
    $display("XCHECK FAIL");
  $finish;
endtask
