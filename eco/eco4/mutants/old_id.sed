# rtl/mre_pkg.sv: the ID register's value of release 1.3
s/32'h4D52_4503/32'h4D52_4502/
