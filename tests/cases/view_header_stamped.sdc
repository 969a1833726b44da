# generated-by: laypnr 0.25.0 source=a6fef608b6be
# Planted case of make view-header-test (written by hand): a view with the tool's stamp on its first line,
# which flow/view_header.py must rewrite to the flow stage, leaving these lines as they are.
create_clock -name clk -period 1.250 [get_ports clk]
