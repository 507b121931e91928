# a clock with no source, so its tree has no pin
create_clock -name unplaced_clock -period 1250
