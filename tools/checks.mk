# OWN CHECKS
# Every run is held to 4 threads, because the machine is shared.
CHECK_LAYOUT = FLOW_THREADS=4 laypnr -no_init -no_splash -threads 4 -exit

# $(call check_simulation,FILE LIST,TOP,SEED,PLUSARGS)
check_simulation = poppy sim --threads 4 -f $(1) --top $(2) --seed $(3) $(4)

# Netlists run on the kit's behavioural cells with their timing left out.
# $(call check_netlist_simulation,FILE LIST,TOP,SEED)
check_netlist_simulation = poppy sim --threads 4 -nospecify -f $(1) --top $(2) --seed $(3)
