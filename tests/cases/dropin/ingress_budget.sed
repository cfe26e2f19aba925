# Moves the late input budget of one ingress port from 3.1 to 3.0 ns in every corner branch.
s/^\(\s*set_input_delay \)3\.100000\( .* -max .*\[get_ports {ing_data\[12\]}\]\)$/\13.000000\2/
