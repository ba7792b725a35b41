# Miter of the stashed gold and gate designs, from one shared start state in reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
write_rtlil miter_open.il
exec -expect-return 0 -- python3 shared_start.py miter_open.il miter.il clk rst_n
design -reset
read_rtlil miter.il
hierarchy -top miter
