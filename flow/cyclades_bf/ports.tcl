# ============================================================================
# ports.tcl
# Forwarded-clock ports timed from the core tree in the flow
# ============================================================================

# The flow loads the slow and the fast corner in one session, where a
# generated clock's latency mixes them: the fast hold check of the sum port
# took modem_clk's slow latency (5.9 ns against 2.0 ns), and the slow setup
# check its fast one, so the repair chased paths that were met. The tree
# script balances each forwarded clock to the mean arrival of its interface
# registers, so the flow times these ports from the core clock's mean
# arrival at every corner instead. Sign-off and the forwarded clock check
# read one corner a session and use the SDC as written.
set elem_ports  [get_ports {elem_data[*] elem_valid elem_slot}]
set sum_outputs [get_ports {sum_data[*] sum_beam sum_valid}]
set sum_inputs  [get_ports sum_ready]

unset_input_delay  -clock conv_clk  $elem_ports
unset_output_delay -clock modem_clk $sum_outputs
unset_input_delay  -clock modem_clk $sum_inputs

set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 4.4 $elem_ports
set_input_delay  {*}$core -min 0.0 $elem_ports
set_output_delay {*}$core -max 5.0 $sum_outputs
set_output_delay {*}$core -min 0.0 $sum_outputs
set_input_delay  {*}$core -max 5.0 $sum_inputs
set_input_delay  {*}$core -min 0.0 $sum_inputs
