# a simulation whose top takes one parameter from the command line, for benches that follow the lane count
# $(call simulate_parameter,FILE_LIST,TOP,NAME=VALUE,PLUSARGS)
simulate_parameter = $(call simulate,$(1),$(2),-G $(3) $(4))

# a parameter of the top in a file list
# $(call list_parameter,NAME=VALUE)
list_parameter = -G$(1)
