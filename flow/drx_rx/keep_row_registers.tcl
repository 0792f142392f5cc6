# the buffer's two row copies of each request register have equal inputs, and opt_merge would fold them
# back into one set that reaches both SRAM rows. Marking them keep holds one copy beside each row's pins.
yosys proc
yosys setattr -set keep 1 {drx_buffer*/w:row_*} %ci1 {drx_buffer*/t:$*dff*} %i
yosys select -count {drx_buffer*/a:keep} {drx_buffer*/t:$*dff*} %i
