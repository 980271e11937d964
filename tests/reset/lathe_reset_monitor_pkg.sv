`timescale 1ns / 1ps

package lathe_reset_monitor_pkg;

  // set by the bench once the bank reset has reached the SRAM wrappers
  bit    checking = 1'b0;
  string names [$];
  int    unknown [$];
  int    samples [$];

  function automatic int add(string path);
    names.push_back(path);
    unknown.push_back(0);
    samples.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void sample(int id, logic chip_enable, logic write_enable);
    if (!checking)
      return;
    samples[id]++;
    if ($isunknown({chip_enable, write_enable})) begin
      if (unknown[id] == 0)
        $display("X SRAM enables at %0t: %s ce_in %b we_in %b", $realtime, names[id], chip_enable, write_enable);
      unknown[id]++;
    end
  endfunction

  function automatic int unknown_total();
    int total = 0;
    foreach (unknown[id])
      total += unknown[id];
    return total;
  endfunction

  function automatic int unsampled();
    int count = 0;
    foreach (samples[id])
      count += samples[id] == 0;
    return count;
  endfunction

endpackage
