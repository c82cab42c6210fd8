// Memory words that the testbench has corrupted between a BIST write and the read after it.
package asrc_fault_pkg;

  // One word of one macro, flipped in one bit after the given write of every BIST run
  typedef struct {
    bit armed;
    int address;
    int write;                      // 1 to 5, the march's writes of each word in order
    int bit_index;
  } memory_fault_t;

  memory_fault_t memory_fault [20];   // by BIST_FAIL bit
  int            corrupted [20];      // corruptions made since the plan was set

endpackage
