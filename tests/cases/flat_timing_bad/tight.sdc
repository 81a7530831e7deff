# the functional mode at a core clock of 3 ns
set core_period 3.0
source constraints/potoo_rng_func.sdc
