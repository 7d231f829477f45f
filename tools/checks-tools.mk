# PROJECT CHECKS
# Benches run in four states from X, netlist cells at zero delay. The
# place-and-route tool is the timer of the scripts in checks/.
CHECKS_THREADS ?= 3

# The compile is kept beside the file list and reused by later runs of it.
# $(call check_sim,file_list,top,log,options)
check_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECKS_THREADS) --cache $(dir $(1))cache --seed 1 $(4) > $(3) 2>&1

# A run that writes the switching activity of one scope between two times in
# ps, and is stopped at the second. It passes only when the run reached that
# time with no error reported.
# $(call check_activity,file_list,top,log,options,saif,scope,from_ps,to_ps)
check_activity = { poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECKS_THREADS) --cache $(dir $(1))cache --seed 1 $(4) \
  --activity $(5) --activity-scope $(6) --activity-from $(7) -timeout $(8) \
  --status $(3).status --status-ended > $(3) 2>&1; \
  grep -qx "timeout $(8)" $(3).status && ! grep -q '^ERROR' $(3); }

# $(call check_timer,script,log)
check_timer = laypnr -no_init -exit -threads $(CHECKS_THREADS) $(1) > $(2) 2>&1
