// Reference model self-test
`timescale 1ns/1ps

module mbrc_model_selftest;
  import mbrc_model_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(string what, longint got, longint expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 20)
        $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  // fill every phase with one set of taps for both bands
  function automatic void fill_all(mbrc_settings settings, int h [TAPS], int image [4]);
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < PHASES; a++) begin
        settings.coefficient[p][a] = pack_band_coefficients(settings.coefficient[p][a], 0, h, image);
        settings.coefficient[p][a] = pack_band_coefficients(settings.coefficient[p][a], 1, h, image);
      end
  endfunction

  function automatic void random_input(mbrc_model model, int samples, int seed);
    int state;
    state = seed;
    for (int k = 0; k < BANDS; k++)
      for (int n = 0; n < samples; n++) begin
        sample_t sample;
        state = state * 1103515245 + 12345;
        sample.i = sign_extend(state >> 8, 10);
        state = state * 1103515245 + 12345;
        sample.q = sign_extend(state >> 8, 10);
        sample.marker = n == 0 || n == 64;
        model.x[k].push_back(sample);
      end
  endfunction

  function automatic void constant_input(mbrc_model model, int samples, int i, int q);
    for (int k = 0; k < BANDS; k++)
      for (int n = 0; n < samples; n++) begin
        sample_t sample;
        sample.i = i;
        sample.q = q;
        sample.marker = n == 0;
        model.x[k].push_back(sample);
      end
  endfunction

  int identity [TAPS] = '{0, 0, 1024, 0, 0, 0};
  int no_image [4] = '{0, 0, 0, 0};

  initial begin
    mbrc_settings settings;
    mbrc_model model;

    // check the number formats
    $display("selftest: number formats");
    expect_equal("rnd(64,7)", rnd(64, 7), 1);
    expect_equal("rnd(63,7)", rnd(63, 7), 0);
    expect_equal("rnd(-64,7)", rnd(-64, 7), 0);
    expect_equal("rnd(-65,7)", rnd(-65, 7), -1);
    expect_equal("rnd(192,7)", rnd(192, 7), 2);
    expect_equal("rnd(-192,7)", rnd(-192, 7), -1);
    expect_equal("rnd(-1024,11)", rnd(-1024, 11), 0);
    expect_equal("sat14(9000)", sat14(9000), 8191);
    expect_equal("sat14(-9000)", sat14(-9000), -8192);
    expect_equal("limits14(8191)", limits14(8191), 0);
    expect_equal("limits14(-8193)", limits14(-8193), 1);
    begin
      result_t result;
      bit [31:0] half;
      result.i = -1;
      result.q = 1;
      result.band = 1;
      result.marker = 0;
      result.trigger = 1;
      result.saturated = 0;
      half = pack_result(result);
      expect_equal("packed half", half, 32'h5000_7fff);
      expect_equal("lane word", lane_word(-1, 2, 3, -512), 40'h80_0030_0bff);
    end

    // check that a centre tap of 1024 delays by two samples and scales by 8
    $display("selftest: identity filter, conjugation, marker");
    settings = new();
    fill_all(settings, identity, no_image);
    model = new(settings);
    random_input(model, 80, 7);
    model.run(80);
    for (int k = 0; k < BANDS; k++)
      for (int m = 2; m < 80; m++) begin
        expect_equal($sformatf("identity I band %0d m %0d", k, m), model.out[k][m].i,
                     8 * model.x[k][m - 2].i);
        expect_equal($sformatf("identity Q band %0d m %0d", k, m), model.out[k][m].q,
                     (k % 2 == 1 ? -8 : 8) * model.x[k][m - 2].q);
        expect_equal($sformatf("identity marker band %0d m %0d", k, m), model.out[k][m].marker,
                     m == 2 || m == 66);
        expect_equal($sformatf("identity band bit %0d m %0d", k, m), model.out[k][m].band, k % 2);
      end

    // check the coarse delay and zeros from before the release
    $display("selftest: coarse delay");
    settings.delay[0] = 3;
    settings.delay[3] = 256;
    model = new(settings);
    random_input(model, 300, 11);
    model.run(300);
    for (int m = 2; m < 300; m++) begin
      expect_equal($sformatf("delay 3 I m %0d", m), model.out[0][m].i,
                   m >= 5 ? 8 * model.x[0][m - 5].i : 0);
      expect_equal($sformatf("delay 3 marker m %0d", m), model.out[0][m].marker,
                   m == 5 || m == 69);
      expect_equal($sformatf("delay 256 I m %0d", m), model.out[3][m].i,
                   m >= 258 ? 8 * model.x[3][m - 258].i : 0);
    end
    settings.delay[0] = 0;
    settings.delay[3] = 0;

    // check the trigger load and the second tap window
    $display("selftest: trigger and tap window");
    settings.offset[0] = 'h8000;
    model = new(settings);
    random_input(model, 40, 13);
    model.add_trigger(10, 'h8000);
    model.run(40);
    for (int m = 2; m < 40; m++) begin
      expect_equal($sformatf("window band 0 m %0d", m), model.out[0][m].i,
                   m >= 10 ? 8 * model.x[0][m - 3].i : 8 * model.x[0][m - 2].i);
      expect_equal($sformatf("window band 1 m %0d", m), model.out[1][m].i, 8 * model.x[1][m - 2].i);
      for (int k = 0; k < BANDS; k++)
        expect_equal($sformatf("trigger flag band %0d m %0d", k, m), model.out[k][m].trigger, m == 10);
    end
    expect_equal("acc at trigger", model.acc[0][10], 'h10000);
    settings.offset[0] = 0;

    // check rounding ties through the filter
    $display("selftest: rounding through the filter");
    begin
      static int single [TAPS] = '{1, 0, 0, 0, 0, 0};
      static int values [6] = '{64, 63, -64, -65, 192, -192};
      static int expected [6] = '{1, 0, 0, -1, 2, -1};
      fill_all(settings, single, no_image);
      model = new(settings);
      for (int k = 0; k < BANDS; k++)
        for (int n = 0; n < 6; n++) begin
          sample_t sample;
          sample.i = values[n];
          sample.q = values[n];
          sample.marker = 0;
          model.x[k].push_back(sample);
        end
      model.run(6);
      for (int n = 0; n < 6; n++) begin
        expect_equal($sformatf("rounding I %0d", values[n]), model.out[0][n].i, expected[n]);
        expect_equal($sformatf("rounding Q %0d", values[n]), model.out[0][n].q, expected[n]);
        expect_equal($sformatf("rounding mirrored Q %0d", values[n]), model.out[1][n].q,
                     rnd(-values[n], 7));
      end
    end

    // check saturation at both extremes
    $display("selftest: saturation");
    begin
      static int wide_taps [TAPS] = '{2047, 2047, 2047, 2047, 2047, 2047};
      fill_all(settings, wide_taps, no_image);
      model = new(settings);
      constant_input(model, 10, 511, -512);
      model.run(10);
      expect_equal("saturated I", model.out[0][8].i, 8191);
      expect_equal("saturated Q", model.out[0][8].q, -8192);
      expect_equal("saturated mirrored Q", model.out[1][8].q, 8191);
      expect_equal("saturation flag", model.out[0][8].saturated, 1);
      expect_equal("filter I", model.filter_i[0][8], 8191);
      expect_equal("no saturation at m 0", model.out[0][0].saturated, 0);
    end

    // check image cancellation against a direct evaluation
    $display("selftest: image cancellation");
    begin
      static int image_a [4] = '{-2048, 0, 0, 0};
      static int image_b [4] = '{0, 0, 0, 1024};
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < PHASES; a++) begin
          settings.coefficient[p][a] = pack_band_coefficients('0, 0, identity, image_a);
          settings.coefficient[p][a] = pack_band_coefficients(settings.coefficient[p][a], 1, identity,
                                                              image_b);
        end
      model = new(settings);
      random_input(model, 40, 17);
      model.run(40);
      for (int m = 2; m < 40; m++) begin
        longint a_i;
        longint a_q;
        longint b_i;
        longint b_q;
        longint b1_i;
        longint b1_q;
        a_i = 8 * model.x[0][m - 2].i;
        a_q = 8 * model.x[0][m - 2].q;
        b_i = 8 * model.x[1][m - 2].i;
        b_q = -8 * model.x[1][m - 2].q;
        b1_i = m >= 3 ? 8 * model.x[1][m - 3].i : 0;
        b1_q = m >= 3 ? -8 * model.x[1][m - 3].q : 0;
        expect_equal($sformatf("image A I m %0d", m), model.out[0][m].i, a_i + b_i);
        expect_equal($sformatf("image A Q m %0d", m), model.out[0][m].q, a_q - b_q);
        begin
          longint a1_i;
          longint a1_q;
          a1_i = m >= 3 ? 8 * model.x[0][m - 3].i : 0;
          a1_q = m >= 3 ? 8 * model.x[0][m - 3].q : 0;
          expect_equal($sformatf("image B I m %0d", m), model.out[1][m].i,
                       b_i - ((a1_q + 1) >>> 1));
          expect_equal($sformatf("image B Q m %0d", m), model.out[1][m].q,
                       b_q - ((a1_i + 1) >>> 1));
        end
      end
    end

    // check phase selection and the accumulator wrap
    $display("selftest: phase selection and range errors");
    begin
      settings = new();
      for (int a = 0; a < PHASES; a++) begin
        int taps [TAPS];
        taps = '{0, 0, 1024 - 8 * a, 0, 0, 0};
        settings.coefficient[0][a] = pack_band_coefficients('0, 0, taps, no_image);
        settings.coefficient[0][a] = pack_band_coefficients(settings.coefficient[0][a], 1, taps,
                                                            no_image);
      end
      settings.offset[0] = 'hf000;
      settings.set_increment(0, 'h0800);
      settings.offset[1] = 'h0800;
      settings.set_increment(1, 'h1f800);
      model = new(settings);
      constant_input(model, 140, 100, 0);
      model.run(140);
      expect_equal("acc m 2", model.acc[0][2], 'h10000);
      expect_equal("acc m 34", model.acc[0][34], 0);
      expect_equal("first wrap", model.range_error_index[0][0], 34);
      expect_equal("second wrap", model.range_error_index[0][1], 98);
      expect_equal("negative wrap", model.range_error_index[1][0], 2);
      expect_equal("acc after negative wrap", model.acc[1][2], 'h1f800);
      expect_equal("range flags", model.range_errors_between(0, 50), 4'b0011);
      expect_equal("range flags late", model.range_errors_between(99, 139), 4'b0010);
      for (int m = 10; m < 140; m++) begin
        int a;
        a = (model.acc[0][m] >> 10) & 63;
        expect_equal($sformatf("phase tap m %0d", m), model.out[0][m].i, rnd(longint'(100) * (1024 - 8 * a), 7));
      end
    end

    if (errors == 0)
      $display("selftest: %0d checks passed", checks);
    else
      $display("selftest: %0d of %0d checks failed", errors, checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
