// Link error and clock-stop scenarios

task automatic run_link_error_scenario(input string name, output bit known);
  known = 1;
  case (name)
    default: known = 0;
  endcase
endtask
