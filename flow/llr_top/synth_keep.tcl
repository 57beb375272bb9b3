# Each reset pipeline stays a module of its own. Flattened, synthesis merges the identical pipelines into one
# register that drives every tile and the pool across the whole column.
setattr -mod -set keep_hierarchy 1 llr_reset_pipe*
