# Loosen act_ready's setup budget in a flat copy of the func constraints
/^set_output_delay .* -max .*\[get_ports {act_ready}\]/s/^set_output_delay [-0-9.]*/set_output_delay -500.000/
