# The router's repair buffers nets into and over hardened blocks against crosstalk, which no limit
# of the specification asks for. At the top it added about 4,200 buffers at the mouths of the bank
# channels and left the detailed route with over 500 violations, so those cures are turned off.
set_signoff_parts -noise_cures 0
