# Router settings of our own, sourced by every physical stage after it reads its checkpoint

# Repairs leave out the cures against switching neighbours: no limit of ours asks for them,
# and at this size they cost thousands of buffers and crowd the routes.
set_signoff_parts -noise_cures 0
