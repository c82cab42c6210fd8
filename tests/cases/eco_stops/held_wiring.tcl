# The core synchronizer's test-mode mux taken off test_mode, whose wiring runs on Metal5
new_net eco_probe
connect _1519_ S eco_probe
