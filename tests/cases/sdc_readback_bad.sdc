# Standalone lane constraints with one clock removed

# Drop rxclk after the file is read, as if its create_clock line were lost
delete_clock [get_clocks rxclk]
