// Read fault settings shared by the own SRAM models and the testbench.
package macro_fault_pkg;

  bit fault_enable = 0;
  string fault_instance = "";             // part of the macro's hierarchical path, empty for every macro
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 0;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return part.len() == 0;
  endfunction

endpackage
