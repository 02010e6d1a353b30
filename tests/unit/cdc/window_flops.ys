hierarchy -check -top cdc_fifo_unit
proc
flatten
memory
opt_clean
dffunmap

# Only plain flops and asynchronously reset ones may remain, and the plain ones take the window model
select -assert-none t:$*ff* t:$*latch* t:$mem* t:$sr %u %u %u t:$dff t:$adff t:$aldff %u %u %d
select -assert-min 1 t:$dff
chtype -set window_flop t:$dff
