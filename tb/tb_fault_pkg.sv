// ============================================================================
// tb_fault_pkg.sv
// Stuck-bit faults for the testbench SRAM models
// ============================================================================

package tb_fault_pkg;

  localparam int FAULT_SLOTS = 3;

  // Fault slots
  // The instance is given as the wrapper name (u_bank_1_2). Paths are
  // compared as dot-separated names, so a flattened or escaped netlist name
  // (u_bank_1_2/u_macro) matches as well as the RTL hierarchy. A flattened
  // netlist may also prefix the wrapper name (u_u_bank_1_2.u_macro), so a
  // name that ends in _u_bank_1_2 just above u_macro matches too.
  bit    fault_any                  = 1'b0;
  int    fault_generation           = 0;
  bit    fault_enable [FAULT_SLOTS] = '{default: 1'b0};
  string fault_instance [FAULT_SLOTS];
  int    fault_address [FAULT_SLOTS] = '{default: -1};
  int    fault_bit [FAULT_SLOTS]     = '{default: 0};
  bit    fault_value [FAULT_SLOTS]   = '{default: 1'b0};

  function automatic string normal_path(string path);
    string result;

    result = ".";
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i + 6) == "__DOT__") begin
        result = {result, "."};
        i += 6;
      end
      else if (path[i] == "/" || path[i] == ".") begin
        result = {result, "."};
      end
      else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return {result, "."};
  endfunction

  function automatic bit path_matches(string path, string instance_name);
    string whole;
    string tail;
    bit    found;

    whole = {".", instance_name, "."};
    tail  = {"_", instance_name, "."};
    found = 1'b0;
    for (int i = 0; i + whole.len() <= path.len(); i++) begin
      found |= path.substr(i, i + whole.len() - 1) == whole;
    end
    for (int i = 0; i + tail.len() <= path.len(); i++) begin
      found |= path.substr(i, i + tail.len() - 1) == tail && path.substr(i + tail.len() - 1, i + tail.len() + 7) == ".u_macro.";
    end
    return found && path.len() >= 9 && path.substr(path.len() - 9, path.len() - 1) == ".u_macro.";
  endfunction

  // Slots that apply to one macro, found again only when the faults change
  function automatic bit [FAULT_SLOTS-1:0] matching_slots(string path);
    bit [FAULT_SLOTS-1:0] slots;

    slots = '0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      slots[slot] = fault_enable[slot] && path_matches(path, fault_instance[slot]);
    end
    return slots;
  endfunction

  // Read data with the matching faults applied
  function automatic logic [63:0] faulty_read(bit [FAULT_SLOTS-1:0] slots, int address, logic [63:0] word);
    logic [63:0] result;

    result = word;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (slots[slot] && (fault_address[slot] < 0 || fault_address[slot] == address)) begin
        result[fault_bit[slot]] = fault_value[slot];
      end
    end
    return result;
  endfunction

  function automatic void clear_faults();
    fault_any = 1'b0;
    fault_generation++;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_enable[slot]   = 1'b0;
      fault_instance[slot] = "";
      fault_address[slot]  = -1;
      fault_bit[slot]      = 0;
      fault_value[slot]    = 1'b0;
    end
  endfunction

  function automatic void set_fault(int slot, string instance_name, int address, int bit_number, bit value);
    fault_instance[slot] = instance_name;
    fault_address[slot]  = address;
    fault_bit[slot]      = bit_number;
    fault_value[slot]    = value;
    fault_enable[slot]   = 1'b1;
    fault_any            = 1'b1;
    fault_generation++;
  endfunction

endpackage
