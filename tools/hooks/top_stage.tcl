# Router settings for every top stage

# Turn off the repairs' noise cures. They buffer every net into or over a hardened
# block for sharper edges, which no limit asks for: after the first global route of
# the top they added 7,899 buffers to 7,277 nets and the spine mouth overflowed, where
# without them repair added 233 and the route closed.
set_signoff_parts -noise_cures 0
