s/^\( *default_max_transition *: *\)0\.227 *;/\10.020;/
