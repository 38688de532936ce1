# no bench beside the main one: the mutant check reads the RTL without the extra bench's define
