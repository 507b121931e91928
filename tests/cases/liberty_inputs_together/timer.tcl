# Timer settings of the case liberty_inputs_together: none. The view sessions that read this file time
# with the router's defaults, under which the inputs of a gate that carry one signal switch together.
