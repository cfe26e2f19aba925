0,/^u_regs\.[^\t]*\tsg13g2_sdfrbp_1\t/s/^\(u_regs\.[^\t]*\tsg13g2_sdfrbp_1\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*$/\10.0005/
