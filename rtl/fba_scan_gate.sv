// Scan input gate

module fba_scan_gate (
  input  logic scan_en,
  input  logic scan_in,
  output logic gated_scan_in
);

  // Pass the scan input only in shift. The gate is a kit cell so that synthesis keeps it under the
  // functional constraints, which hold scan_en low; layout puts the top's scan segment ahead of it.
  AND2x2_ASAP7_75t_L u_gate_and (
    .A(scan_in),
    .B(scan_en),
    .Y(gated_scan_in)
  );

endmodule
