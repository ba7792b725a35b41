# One side of a miter
# The RTL's own assertions are dropped, since the miter's free inputs can break them. The cut_*
# signals of the memory model become inputs before the memory pass, which would otherwise fold them
# into constants, and the used_* signals become outputs.
proc
flatten
chformal -assert -remove
expose -input w:*.cut_*
expose w:*.used_*
memory
opt_clean
