// Host port scenarios

task automatic run_host_scenario(input string name, output bit known);
  known = 1;
  case (name)
    default: known = 0;
  endcase
endtask
