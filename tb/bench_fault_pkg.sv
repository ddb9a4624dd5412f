// =============================================================================
// bench_fault_pkg.sv
// Stuck-at faults and access counts of the SRAM macro models
// =============================================================================

`timescale 1ns/1ps

package bench_fault_pkg;

  typedef struct {
    string pattern;
    int    address;
    int    bit_index;
    bit    value;
  } fault_t;

  // faults in force, each matched against the macro instance path
  fault_t faults [$];

  // every macro model registers its path here
  string macro_paths [$];

  // functional-port reads and writes of each macro, by path
  int reads [string];
  int writes [string];

  // BIST-port reads and writes of all macros together
  int bist_operations = 0;

  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0 || pattern.len() > text.len())
      return 0;
    for (int position = 0; position + pattern.len() <= text.len(); position++)
      if (text.substr(position, position + pattern.len() - 1) == pattern)
        return 1;
    return 0;
  endfunction

  function automatic void register_macro(string path);
    macro_paths.push_back(path);
    reads[path] = 0;
    writes[path] = 0;
  endfunction

  function automatic void count_access(string path, bit write);
    if (write)
      writes[path]++;
    else
      reads[path]++;
  endfunction

  // Sums over every macro that the pattern matches
  function automatic int reads_of(string pattern);
    int total = 0;
    foreach (macro_paths[index])
      if (contains(macro_paths[index], pattern))
        total += reads[macro_paths[index]];
    return total;
  endfunction

  function automatic int writes_of(string pattern);
    int total = 0;
    foreach (macro_paths[index])
      if (contains(macro_paths[index], pattern))
        total += writes[macro_paths[index]];
    return total;
  endfunction

  function automatic int matching_macros(string pattern);
    int count = 0;
    foreach (macro_paths[index])
      if (contains(macro_paths[index], pattern))
        count++;
    return count;
  endfunction

  function automatic void add_fault(string pattern, int address, int bit_index, bit value);
    fault_t fault;
    fault.pattern = pattern;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    faults.push_back(fault);
  endfunction

  function automatic void clear_faults();
    faults = {};
  endfunction

  // The word as the faulty cells hold it
  function automatic logic [63:0] apply(string path, int address, logic [63:0] word);
    logic [63:0] result = word;
    foreach (faults[index])
      if (faults[index].address == address && contains(path, faults[index].pattern))
        result[faults[index].bit_index] = faults[index].value;
    return result;
  endfunction

endpackage
