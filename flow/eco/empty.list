# an empty ECO list: the stage passes a database through when nothing misses, so that the base of a
# release is rebuilt as it was released
mode metal
