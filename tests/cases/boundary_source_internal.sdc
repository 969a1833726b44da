# Planted case for flow/boundary_sdc.py (make boundary-check-fail): the source SDC with an exception on an
# internal pin and a design rule the generator's filter does not know; the generator must refuse both.
source flow/sdc/rut.sdc
# planted: an exception on a pin of the block's instance in the generator's wrapper
set_false_path -through [get_pins {u_rut/dec_data[0]}]
# planted: a command the filter has no rule for
set_max_transition 100 [current_design]
