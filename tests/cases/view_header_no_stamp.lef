VERSION 5.8 ;
# Planted case of make view-header-test (written by hand): a view whose first line is no generator line;
# flow/view_header.py must refuse it.
END LIBRARY
