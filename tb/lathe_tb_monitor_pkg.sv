package lathe_tb_monitor_pkg;

  // number of the coming clk edge, set by the bench between edges
  int unsigned core_edge = 0;

  bit          recording = 1'b0;
  bit          trace = 1'b0;
  int unsigned parameter_writes [8] = '{default: 0};
  int unsigned first_parameter_write [8] = '{default: 0};
  int unsigned last_parameter_write [8] = '{default: 0};

  function automatic int bank_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "7")
        return path.getc(i + 6) - "0";
    return -1;
  endfunction

  function automatic void record_write(string path, bit parameter_sram, logic [7:0] address, logic [127:0] data);
    int bank;
    if (trace)
      $display("sram write at edge %0d: %s word %02h data %h", core_edge, path, address, data);
    if (!recording)
      return;
    bank = bank_of(path);
    if (bank < 0)
      return;
    if (!parameter_sram)
      return;
    if (parameter_writes[bank] == 0)
      first_parameter_write[bank] = core_edge;
    last_parameter_write[bank] = core_edge;
    parameter_writes[bank]++;
  endfunction

  // sram accesses, drained by the bench at the falling edge
  typedef struct {
    int unsigned at_edge;
    int          bank;
    int          pair;
    bit          parameter_sram;
    logic        enable;
    logic        write;
    logic [7:0]  address;
  } access_t;

  access_t     accesses [$];

  function automatic int pair_of(string path);
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "gen_pair[" && path.getc(i + 9) >= "0" && path.getc(i + 9) <= "3")
        return path.getc(i + 9) - "0";
    return -1;
  endfunction

  function automatic void record_access(string path, bit parameter_sram, logic enable, logic write, logic [7:0] address);
    access_t access;
    access.at_edge = core_edge;
    access.bank = bank_of(path);
    access.pair = pair_of(path);
    access.parameter_sram = parameter_sram;
    access.enable = enable;
    access.write = write;
    access.address = address;
    accesses.push_back(access);
  endfunction

  function automatic void clear();
    parameter_writes = '{default: 0};
    first_parameter_write = '{default: 0};
    last_parameter_write = '{default: 0};
  endfunction

endpackage
