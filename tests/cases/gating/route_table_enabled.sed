/^  RM_IHPSG13_[A-Za-z0-9_]* \\u_route_table\.u_macro  *($/,/^  );$/ s/\.A_MEN([^)]*)/.A_MEN(1'b1)/
