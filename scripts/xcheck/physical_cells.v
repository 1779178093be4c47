// Cells of the layout that have no simulation model in the kit

module bondpad_70x70 (pad);
  input pad;
endmodule
