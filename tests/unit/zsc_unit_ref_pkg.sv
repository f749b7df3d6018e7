// ============================================================================
// zsc_unit_ref_pkg.sv : reference arithmetic for the unit testbenches
// ============================================================================

package zsc_unit_ref_pkg;

  localparam longint unsigned MODULUS = 64'h7fff_ffff;

  // --------------------------------------------------------------------------
  // Base field
  // --------------------------------------------------------------------------

  function automatic longint unsigned canon(input longint unsigned value);
    return value % MODULUS;
  endfunction

  // Code that the end-around-carry units give for a non-negative integer total
  function automatic logic [30:0] eac_code(input longint unsigned total);
    if (total == 0) begin
      return 31'd0;
    end
    return 31'((total - 1) % MODULUS + 1);
  endfunction

  function automatic longint unsigned add_mod(input longint unsigned x, input longint unsigned w);
    return (canon(x) + canon(w)) % MODULUS;
  endfunction

  function automatic longint unsigned sub_mod(input longint unsigned x, input longint unsigned w);
    return (canon(x) + MODULUS - canon(w)) % MODULUS;
  endfunction

  function automatic longint unsigned mul_mod(input longint unsigned x, input longint unsigned w);
    return (canon(x) * canon(w)) % MODULUS;
  endfunction

  // --------------------------------------------------------------------------
  // QM31 words
  // --------------------------------------------------------------------------

  function automatic longint unsigned limb(input logic [127:0] word, input int index);
    return longint'(word[32*index +: 31]);
  endfunction

  function automatic logic [127:0] pack(
    input longint unsigned l0,
    input longint unsigned l1,
    input longint unsigned l2,
    input longint unsigned l3
  );
    return {1'b0, 31'(l3), 1'b0, 31'(l2), 1'b0, 31'(l1), 1'b0, 31'(l0)};
  endfunction

  function automatic logic [127:0] canon_word(input logic [127:0] word);
    return pack(canon(limb(word, 0)), canon(limb(word, 1)), canon(limb(word, 2)), canon(limb(word, 3)));
  endfunction

  function automatic logic [127:0] qm31_add(input logic [127:0] x, input logic [127:0] w);
    return pack(add_mod(limb(x, 0), limb(w, 0)), add_mod(limb(x, 1), limb(w, 1)),
                add_mod(limb(x, 2), limb(w, 2)), add_mod(limb(x, 3), limb(w, 3)));
  endfunction

  function automatic logic [127:0] qm31_sub(input logic [127:0] x, input logic [127:0] w);
    return pack(sub_mod(limb(x, 0), limb(w, 0)), sub_mod(limb(x, 1), limb(w, 1)),
                sub_mod(limb(x, 2), limb(w, 2)), sub_mod(limb(x, 3), limb(w, 3)));
  endfunction

  // Schoolbook product, with i^2 = -1 and u^2 = 2 + i
  function automatic logic [127:0] qm31_mul(input logic [127:0] x, input logic [127:0] w);
    longint unsigned xa_re;
    longint unsigned xa_im;
    longint unsigned xb_re;
    longint unsigned xb_im;
    longint unsigned wa_re;
    longint unsigned wa_im;
    longint unsigned wb_re;
    longint unsigned wb_im;
    longint unsigned ee_re;
    longint unsigned ee_im;
    longint unsigned ff_re;
    longint unsigned ff_im;
    longint unsigned cross_re;
    longint unsigned cross_im;
    longint unsigned low_re;
    longint unsigned low_im;

    xa_re = limb(x, 0);
    xa_im = limb(x, 1);
    xb_re = limb(x, 2);
    xb_im = limb(x, 3);
    wa_re = limb(w, 0);
    wa_im = limb(w, 1);
    wb_re = limb(w, 2);
    wb_im = limb(w, 3);

    ee_re = sub_mod(mul_mod(xa_re, wa_re), mul_mod(xa_im, wa_im));
    ee_im = add_mod(mul_mod(xa_re, wa_im), mul_mod(xa_im, wa_re));
    ff_re = sub_mod(mul_mod(xb_re, wb_re), mul_mod(xb_im, wb_im));
    ff_im = add_mod(mul_mod(xb_re, wb_im), mul_mod(xb_im, wb_re));

    cross_re = add_mod(sub_mod(mul_mod(xa_re, wb_re), mul_mod(xa_im, wb_im)),
                       sub_mod(mul_mod(xb_re, wa_re), mul_mod(xb_im, wa_im)));
    cross_im = add_mod(add_mod(mul_mod(xa_re, wb_im), mul_mod(xa_im, wb_re)),
                       add_mod(mul_mod(xb_re, wa_im), mul_mod(xb_im, wa_re)));

    low_re = add_mod(ee_re, sub_mod(mul_mod(2, ff_re), ff_im));
    low_im = add_mod(ee_im, add_mod(ff_re, mul_mod(2, ff_im)));

    return pack(low_re, low_im, cross_re, cross_im);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Random limb with a bias toward 0, 1, p - 1 and p
  function automatic logic [30:0] pick_limb();
    int choice;
    choice = $urandom_range(0, 15);
    case (choice)
      0:       return 31'd0;
      1:       return 31'h7fff_ffff;
      2:       return 31'd1;
      3:       return 31'h7fff_fffe;
      default: return 31'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] pick_word();
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < 4; index++) begin
      word[32*index +: 31] = pick_limb();
    end
    return word;
  endfunction

  // Limbs all 0 or p, or a base-field value
  function automatic logic [127:0] pick_special();
    logic [127:0] word;
    int choice;
    word = pick_word();
    choice = $urandom_range(0, 2);
    for (int index = 0; index < 4; index++) begin
      if (choice == 0 || (choice == 1 && index > 0)) begin
        word[32*index +: 31] = $urandom_range(0, 1) ? 31'h7fff_ffff : 31'd0;
      end
    end
    return word;
  endfunction

endpackage
