set ::so::libs [list "tests/cases/power_breakdown_bad/gate/power/gates.lib"]
